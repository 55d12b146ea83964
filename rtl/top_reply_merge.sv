// Reply queue and its merge into lane 0's egress between packets.
module top_reply_merge
  import encap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 reply_valid,
  output logic                 reply_ready,
  input  logic [47:0]          reply_first_mac,
  input  logic [47:0]          reply_second_mac,
  input  logic [7:0]           reply_opcode,
  input  logic [7:0]           reply_tag,
  input  logic [15:0]          reply_address,
  input  logic [WORD_BITS-1:0] reply_data,
  input  logic [2:0]           reply_status,

  input  logic                 lane_valid,
  output logic                 lane_ready,
  input  logic [DATA_BITS-1:0] lane_data,
  input  logic [KEEP_BITS-1:0] lane_keep,
  input  logic                 lane_last,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_BITS-1:0] out_data,
  output logic [KEEP_BITS-1:0] out_keep,
  output logic                 out_last
);

  localparam int REPLY_BITS = 48 + 48 + 8 + 8 + 16 + WORD_BITS + 3;

  logic                  queue_valid;
  logic                  queue_ready;
  logic [REPLY_BITS-1:0] queue_data;
  logic [47:0]           first_mac;
  logic [47:0]           second_mac;
  logic [7:0]            opcode;
  logic [7:0]            tag;
  logic [15:0]           address;
  logic [WORD_BITS-1:0]  data;
  logic [2:0]            status;
  logic [DATA_BITS-1:0]  reply_beat;

  logic select_reply;
  logic lane_in_packet;
  logic lane_transfer;
  logic lane_boundary;

  // REPLY QUEUE
  stream_skid #(
    .WIDTH (REPLY_BITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .in_data   ({reply_first_mac, reply_second_mac, reply_opcode, reply_tag, reply_address, reply_data, reply_status}),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_data)
  );

  assign {first_mac, second_mac, opcode, tag, address, data, status} = queue_data;

  // REPLY BEAT
  always_comb begin
    reply_beat = '0;
    reply_beat[47:0] = first_mac;
    reply_beat[95:48] = second_mac;
    reply_beat[103:96] = CFG_ETHERTYPE[15:8];
    reply_beat[111:104] = CFG_ETHERTYPE[7:0];
    reply_beat[119:112] = opcode;
    reply_beat[127:120] = tag;
    reply_beat[135:128] = address[15:8];
    reply_beat[143:136] = address[7:0];
    for (int j = 0; j < WORD_BITS / 8; j++) begin
      reply_beat[8*(18+j) +: 8] = data[WORD_BITS-1-8*j -: 8];
    end
    reply_beat[279:272] = 8'(status);
  end

  // MERGE SELECT
  // The select is a register, so lane 0's egr_ready passes only one gate
  // between the egress skid's ready and the lane.
  assign lane_ready = !select_reply && out_ready;
  assign queue_ready = select_reply && out_ready;
  assign lane_transfer = lane_valid && lane_ready;
  assign lane_boundary = lane_transfer ? lane_last : !lane_in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_reply <= 1'b0;
      lane_in_packet <= 1'b0;
    end else begin
      if (lane_transfer) begin
        lane_in_packet <= !lane_last;
      end
      if (select_reply) begin
        select_reply <= !(queue_valid && out_ready);
      end else begin
        select_reply <= lane_boundary && queue_valid;
      end
    end
  end

  // ASSERTIONS
  // Registers hold random values until the first reset has acted, so the
  // check waits for that reset. Only the check reads reset_seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && select_reply) begin
      assert (!lane_in_packet)
        else $error("reply merged inside a lane 0 packet");
    end
  end

  // EGRESS
  assign out_valid = select_reply ? queue_valid : lane_valid;
  assign out_data = select_reply ? reply_beat : lane_data;
  assign out_keep = select_reply ? '1 : lane_keep;
  assign out_last = select_reply || lane_last;

endmodule

// Flow hash over the first body beat, queued once per packet for the template read.
module lane_flow_hash
  import encap_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     body_valid,
  input  logic                                     body_first,
  input  logic [DATA_BITS-1:0]                     body_data,
  input  logic [LANE_INFO_BITS-1:0]                body_info,

  input  logic                                     pop,
  output logic                                     head_valid,
  output logic [LANE_HASH_BITS+LANE_INFO_BITS-1:0] head_entry
);

  // HASH
  // Bytes past the end of the body are already zero in the aligner's output.
  logic [15:0] hash;

  always_comb begin
    hash = '0;
    for (int i = 0; i < 32; i++) begin
      logic [15:0] word;
      word = {body_data[16*i +: 8], body_data[16*i+8 +: 8]};
      hash = hash ^ ((word << (i % 16)) | (word >> ((16 - i % 16) % 16)));
    end
  end

  // HASH FIFO
  // Every queued hash belongs to a lookup that holds a response credit, so
  // RSP_CREDITS entries never overflow.
  lane_fifo #(
    .WIDTH (LANE_HASH_BITS + LANE_INFO_BITS),
    .DEPTH (RSP_CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (body_valid && body_first),
    .push_data  ({hash[LANE_HASH_BITS-1:0], body_info}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .full       ()
  );

endmodule

// Strips the outer header and realigns the body to beat boundaries in two shift stages.
module lane_pop_aligner
  import encap_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [DATA_BITS-1:0]      in_data,
  input  logic [KEEP_BITS-1:0]      in_keep,
  input  logic                      in_last,
  input  logic [META_BITS-1:0]      in_meta,

  input  logic                      issue_ok,
  output logic                      issue,
  output logic [INDEX_BITS-1:0]     issue_index,

  input  logic                      body_pop,

  output logic                      out_valid,
  output logic [LANE_BEAT_BITS-1:0] out_beat,
  output logic                      out_first,
  output logic [LANE_INFO_BITS-1:0] out_info
);

  localparam int COARSE_BYTES = KEEP_BITS + 8;
  localparam int COARSE_BITS = 8 * COARSE_BYTES;
  localparam int USED_BITS = $clog2(LANE_BODY_DEPTH + 1);

  // PACKET STATE
  logic                      at_start;        // next beat starts a packet
  logic [1:0]                beat_index;      // index of the next beat, saturating at 2
  logic                      skip;            // first ingress beat holds no body byte
  logic [5:0]                offset;          // pop modulo one beat
  logic                      flush_pending;   // last body beat still in the held beat
  logic                      flush_empty;     // packet ended before its body started
  logic                      started;         // first body beat sent
  logic [LANE_INFO_BITS-1:0] info;
  logic [USED_BITS-1:0]      used;            // beats between emission and merge
  logic [DATA_BITS-1:0]      held_data;
  logic [KEEP_BITS-1:0]      held_keep;
  logic                      held_clk;

  logic [POP_BITS-1:0]       meta_pop;
  logic [LEN_BITS-1:0]       meta_len;
  logic [15:0]               body_length;
  logic                      early_drop;
  logic                      empty_body;
  logic                      room;
  logic                      accept;
  logic                      flush;
  logic                      emit_beat;
  logic                      ends_inside;
  logic                      emit;
  logic                      emit_last;

  assign meta_pop = in_meta[META_POP_LSB +: POP_BITS];
  assign meta_len = in_meta[META_LEN_LSB +: LEN_BITS];

  // PACKET INFO
  assign body_length = 16'(meta_len) - 16'(meta_pop);
  assign early_drop = (meta_pop > POP_BITS'(MAX_HEADER_BYTES)) || (LEN_BITS'(meta_pop) > meta_len);
  assign empty_body = LEN_BITS'(meta_pop) == meta_len;

  // HANDSHAKE
  assign room = used < USED_BITS'(LANE_BODY_DEPTH);
  assign in_ready = room && (!at_start || issue_ok);
  assign accept = in_valid && in_ready;
  assign issue = accept && at_start;
  assign issue_index = in_meta[META_INDEX_LSB +: INDEX_BITS];

  // EMISSION
  // A body beat leaves when the ingress beat after it arrives, and the last one in the
  // cycle after the packet ends. The next packet's first beat never emits, so a flush
  // and an accept share a cycle without a stall.
  assign flush = flush_pending && room;
  assign emit_beat = accept && !at_start && (beat_index > {1'b0, skip});
  assign ends_inside = !in_keep[offset];
  assign emit = emit_beat || flush;
  assign emit_last = flush || (emit_beat && in_last && ends_inside);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      beat_index <= 2'd0;
      skip <= 1'b0;
      offset <= '0;
      flush_pending <= 1'b0;
      flush_empty <= 1'b0;
      started <= 1'b0;
      used <= '0;
    end else begin
      if (accept) begin
        at_start <= in_last;
      end

      if (issue) begin
        beat_index <= 2'd1;
        skip <= meta_pop[6];
        offset <= meta_pop[5:0];
      end else if (accept && beat_index != 2'd2) begin
        beat_index <= beat_index + 2'd1;
      end

      if (accept && in_last) begin
        flush_pending <= !(emit_beat && ends_inside);
        flush_empty <= at_start && meta_pop[6];
      end else if (flush) begin
        flush_pending <= 1'b0;
      end

      if (issue) begin
        started <= 1'b0;
      end else if (emit) begin
        started <= 1'b1;
      end

      used <= used + USED_BITS'(emit) - USED_BITS'(body_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      info <= {body_length, early_drop, empty_body};
    end
  end

  // HELD BEAT
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
    held_keep <= in_keep;
  end

  // COARSE SHIFT
  logic [2*DATA_BITS-1:0]    window_data;
  logic [2*KEEP_BITS-1:0]    window_keep;
  logic [COARSE_BITS-1:0]    coarse_data;
  logic [COARSE_BYTES-1:0]   coarse_keep;
  logic                      coarse_valid;
  logic                      coarse_last;
  logic                      coarse_first;
  logic [2:0]                coarse_fine;
  logic [LANE_INFO_BITS-1:0] coarse_info;
  logic [COARSE_BITS-1:0]    coarse_data_next;
  logic [COARSE_BYTES-1:0]   coarse_keep_next;
  logic                      coarse_clk;

  assign window_data = {in_data, held_data};
  assign window_keep = {flush ? KEEP_BITS'(0) : in_keep, (flush && flush_empty) ? KEEP_BITS'(0) : held_keep};
  assign coarse_data_next = COARSE_BITS'(window_data >> {offset[5:3], 6'd0});
  assign coarse_keep_next = COARSE_BYTES'(window_keep >> {offset[5:3], 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= emit;
    end
  end

  clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_data_next;
    coarse_keep <= coarse_keep_next;
    coarse_last <= emit_last;
    coarse_first <= !started;
    coarse_fine <= offset[2:0];
    coarse_info <= info;
  end

  // FINE SHIFT
  logic [DATA_BITS-1:0] fine_data;
  logic [KEEP_BITS-1:0] fine_keep;
  logic [DATA_BITS-1:0] masked_data;
  logic                 out_clk;

  assign fine_data = DATA_BITS'(coarse_data >> {coarse_fine, 3'd0});
  assign fine_keep = KEEP_BITS'(coarse_keep >> coarse_fine);

  for (genvar i = 0; i < KEEP_BITS; i++) begin : g_mask
    assign masked_data[8*i +: 8] = fine_data[8*i +: 8] & {8{fine_keep[i]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= coarse_valid;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (coarse_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= {coarse_last, fine_keep, masked_data};
    out_first <= coarse_first;
    out_info <= coarse_info;
  end

endmodule

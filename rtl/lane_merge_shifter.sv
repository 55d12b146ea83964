// Places the header ahead of the body and shifts the body in behind it, in two rotate stages.
module lane_merge_shifter
  import encap_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          header_valid,
  output logic                          header_take,
  input  logic [8*MAX_HEADER_BYTES-1:0] header_row,
  input  logic [POP_BITS-1:0]           header_push,
  input  logic                          header_drop,

  input  logic                          body_valid,
  output logic                          body_pop,
  input  logic [LANE_BEAT_BITS-1:0]     body_beat,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [LANE_BEAT_BITS-1:0]     out_beat,

  output logic                          evt_drop
);

  localparam int ROW_BITS = 8 * MAX_HEADER_BYTES;

  // CONTROL
  // A packet starts once its header and first body beat are both present. With a
  // push of 64 to 96 the first output beat is header only, and it is the last one
  // when the push is 64 and the body is empty.
  logic                 middle;          // packet under way, more body beats to come
  logic [5:0]           current_offset;  // push modulo one beat
  logic                 current_drop;
  logic                 m1_valid;
  logic                 m1_advance;
  logic                 m2_advance;
  logic                 flush_pending;   // body bytes left in the carry after the last beat

  logic [DATA_BITS-1:0] body_data;
  logic [KEEP_BITS-1:0] body_keep;
  logic                 body_last;
  logic                 start;
  logic                 resume;
  logic                 header_beat;
  logic                 header_final;
  logic                 m1_load;
  logic [5:0]           offset;

  assign {body_last, body_keep, body_data} = body_beat;

  assign m2_advance = !out_valid || out_ready;
  assign m1_advance = !m1_valid || (m2_advance && !flush_pending);

  assign start = !middle && header_valid && body_valid && m1_advance;
  assign resume = middle && body_valid && m1_advance;
  assign header_take = start;
  assign header_beat = start && !header_drop && header_push[6];
  assign header_final = header_beat && header_push[5:0] == '0 && body_last && !body_keep[0];
  assign body_pop = resume || (start && !(header_beat && !header_final));
  assign m1_load = (start && !header_drop) || (resume && !current_drop);
  assign offset = middle ? current_offset : header_push[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle <= 1'b0;
      current_offset <= '0;
      current_drop <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      if (start || resume) begin
        middle <= !(body_pop && body_last);
      end
      if (start) begin
        current_offset <= header_push[5:0];
        current_drop <= header_drop;
      end
      evt_drop <= start && header_drop;
    end
  end

  // FIRST ROTATE STAGE
  logic                 m1_header;
  logic                 m1_first;
  logic                 m1_last;
  logic [5:0]           m1_offset;
  logic [DATA_BITS-1:0] m1_data;
  logic [KEEP_BITS-1:0] m1_keep;
  logic [ROW_BITS-1:0]  m1_row;
  logic                 m1_clk;
  logic                 row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else if (m1_advance) begin
      m1_valid <= m1_load;
    end
  end

  clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (m1_load),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_header <= header_beat;
    m1_first <= start && !header_push[6];
    m1_last <= header_beat ? header_final : body_last;
    m1_offset <= offset;
    m1_data <= DATA_BITS'({body_data, body_data} << {offset[5:3], 6'd0} >> DATA_BITS);
    m1_keep <= KEEP_BITS'({body_keep, body_keep} << {offset[5:3], 3'd0} >> KEEP_BITS);
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    m1_row <= header_row;
  end

  // SECOND ROTATE STAGE AND COMBINE
  logic [DATA_BITS-1:0] rotated_data;
  logic [KEEP_BITS-1:0] rotated_keep;
  logic [KEEP_BITS-1:0] low_keep;       // bytes below the offset
  logic [DATA_BITS-1:0] low_data;
  logic [DATA_BITS-1:0] carry_data;
  logic [KEEP_BITS-1:0] carry_keep;
  logic [DATA_BITS-1:0] carry_in_data;
  logic [KEEP_BITS-1:0] carry_in_keep;
  logic                 leftover;
  logic [DATA_BITS-1:0] next_data;
  logic [KEEP_BITS-1:0] next_keep;
  logic                 next_last;
  logic                 m2_load;
  logic                 m1_take;
  logic                 out_last;
  logic [LANE_BEAT_BITS-2:0] out_payload;
  logic                 carry_clk;
  logic                 out_clk;

  assign rotated_data = DATA_BITS'({m1_data, m1_data} << {m1_offset[2:0], 3'd0} >> DATA_BITS);
  assign rotated_keep = KEEP_BITS'({m1_keep, m1_keep} << m1_offset[2:0] >> KEEP_BITS);

  for (genvar i = 0; i < KEEP_BITS; i++) begin : g_low
    assign low_keep[i] = 6'(i) < m1_offset;
    assign low_data[8*i +: 8] = {8{low_keep[i]}};
  end

  assign carry_in_data = m1_first ? (m1_row[DATA_BITS-1:0] & low_data) : carry_data;
  assign carry_in_keep = m1_first ? low_keep : carry_keep;
  assign leftover = m1_last && m1_offset != '0 && rotated_keep[0];

  always_comb begin
    if (flush_pending) begin
      next_data = carry_data;
      next_keep = carry_keep;
      next_last = 1'b1;
    end else if (m1_header) begin
      next_data = m1_row[DATA_BITS-1:0];
      next_keep = '1;
      next_last = m1_last;
    end else begin
      next_data = carry_in_data | (rotated_data & ~low_data);
      next_keep = carry_in_keep | (rotated_keep & ~low_keep);
      next_last = m1_last && !leftover;
    end
  end

  assign m1_take = m1_valid && m2_advance && !flush_pending;
  assign m2_load = m2_advance && (flush_pending || m1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (m2_advance) begin
        flush_pending <= m1_take && !m1_header && leftover;
        out_valid <= flush_pending || m1_valid;
      end
      if (m2_load) begin
        out_last <= next_last;
      end
    end
  end

  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (m1_take),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (m1_header) begin
      carry_data <= {(DATA_BITS - (ROW_BITS - DATA_BITS))'(0), m1_row[ROW_BITS-1:DATA_BITS]} & low_data;
      carry_keep <= low_keep;
    end else begin
      carry_data <= rotated_data & low_data;
      carry_keep <= rotated_keep & low_keep;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (m2_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= {next_keep, next_data};
  end

  assign out_beat = {out_last, out_payload};

endmodule

// Three-stage byte and packet count of one stream's transfers at its pins.
module top_popcount
  import encap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       transfer,
  input  logic [KEEP_BITS-1:0]       keep,
  input  logic                       last,
  output logic [$clog2(KEEP_BITS):0] bytes,
  output logic                       packet
);

  localparam int GROUPS = KEEP_BITS / 8;
  localparam int COUNT_BITS = $clog2(KEEP_BITS) + 1;

  logic [KEEP_BITS-1:0]  keep_taken;
  logic                  packet_taken;
  logic [3:0]            group_count [GROUPS];
  logic [3:0]            partial [GROUPS];
  logic                  packet_early;
  logic [4:0]            pair_sum [GROUPS/2];
  logic [5:0]            quad_sum [GROUPS/4];
  logic [COUNT_BITS-1:0] total;

  // PIN REGISTER
  // The pins arrive late in the cycle, so they are only gated and taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_taken <= '0;
      packet_taken <= 1'b0;
    end else begin
      keep_taken <= transfer ? keep : '0;
      packet_taken <= transfer && last;
    end
  end

  // GROUP SUMS
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int i = 0; i < 8; i++) begin
        group_count[group] = group_count[group] + 4'(keep_taken[8*group + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_early <= 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= '0;
      end
    end else begin
      packet_early <= packet_taken;
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= group_count[group];
      end
    end
  end

  // TOTAL
  always_comb begin
    for (int pair = 0; pair < GROUPS / 2; pair++) begin
      pair_sum[pair] = 5'(partial[2*pair]) + 5'(partial[2*pair + 1]);
    end
    for (int quad = 0; quad < GROUPS / 4; quad++) begin
      quad_sum[quad] = 6'(pair_sum[2*quad]) + 6'(pair_sum[2*quad + 1]);
    end
    total = COUNT_BITS'(quad_sum[0]) + COUNT_BITS'(quad_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bytes <= '0;
      packet <= 1'b0;
    end else begin
      bytes <= total;
      packet <= packet_early;
    end
  end

endmodule

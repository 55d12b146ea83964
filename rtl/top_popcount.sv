// Two-stage byte and packet count of one stream's transfers.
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

  logic [3:0]            group_count [GROUPS];
  logic [3:0]            partial [GROUPS];
  logic                  packet_early;
  logic [COUNT_BITS-1:0] total;

  // GROUP SUMS
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int i = 0; i < 8; i++) begin
        group_count[group] = group_count[group] + 4'(keep[8*group + i]);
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
      packet_early <= transfer && last;
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= transfer ? group_count[group] : 4'd0;
      end
    end
  end

  // TOTAL
  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + COUNT_BITS'(partial[group]);
    end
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

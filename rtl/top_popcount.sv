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

  // Wide groups leave the last stage two adds, as its inputs lie along the
  // lane's width.
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = KEEP_BITS / GROUP_BITS;
  localparam int COUNT_BITS = $clog2(KEEP_BITS) + 1;

  logic [KEEP_BITS-1:0]  keep_pin;
  logic                  last_pin;
  logic                  transfer_taken;
  logic [KEEP_BITS-1:0]  keep_taken;
  logic [4:0]            group_count [GROUPS];
  logic [4:0]            partial [GROUPS];
  logic                  packet_early;
  logic [5:0]            pair_sum [GROUPS/2];
  logic [COUNT_BITS-1:0] total;

  // PIN REGISTER
  // The pins arrive late in the cycle and must also meet hold against the
  // block's mean clock arrival, so each pin goes straight into a register.
  // The keep bits are gated by the transfer one stage later.
  always_ff @(posedge clk) begin
    keep_pin <= keep;
    last_pin <= last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_taken <= 1'b0;
    end else begin
      transfer_taken <= transfer;
    end
  end

  assign keep_taken = transfer_taken ? keep_pin : '0;

  // GROUP SUMS
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int i = 0; i < GROUP_BITS; i++) begin
        group_count[group] = group_count[group] + 5'(keep_taken[GROUP_BITS*group + i]);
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
      packet_early <= transfer_taken && last_pin;
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= group_count[group];
      end
    end
  end

  // TOTAL
  always_comb begin
    for (int pair = 0; pair < GROUPS / 2; pair++) begin
      pair_sum[pair] = 6'(partial[2*pair]) + 6'(partial[2*pair + 1]);
    end
    total = COUNT_BITS'(pair_sum[0]) + COUNT_BITS'(pair_sum[1]);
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

// Reset registers of the top, one copy of the second for each region, and the port enables.
module top_reset
  import encap_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [LANES-1:0] lane_reset_n,      // second register, one copy a lane
  output logic             table_reset_n,     // second register, table copy
  output logic [LANES-1:0] north_reset_n,     // second register, north strip segment of each lane
  output logic [LANES-1:0] south_reset_n,     // second register, south strip segment of each lane
  output logic [LANES-1:0] port_open,         // ing_ready allowed
  output logic [LANES-1:0] egress_open        // second register, copy for the egress skids' ready
);

  logic       reset_first;
  logic [2:0] open_delay;

  // RESET REGISTERS
  // The copies are one logical register. Each sits in the region that it
  // resets, because a single register cannot reach across the die in a cycle.
  // The egress skids take a copy of their own for their ready, which would
  // otherwise hang on the buffer tree of the south strip's reset.
  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    lane_reset_n <= {LANES{reset_first}};
    table_reset_n <= reset_first;
    north_reset_n <= {LANES{reset_first}};
    south_reset_n <= {LANES{reset_first}};
    egress_open <= {LANES{reset_first}};
  end

  // PORT ENABLE
  // The pins close with the first register, so that they are shut in the
  // first cycle in which the second holds the skids behind them in reset.
  // The partitions register their reset once more and leave it one cycle
  // after the top, and three stages keep the pins shut until they have.
  always_ff @(posedge clk) begin
    if (!reset_first) begin
      open_delay <= '0;
      port_open <= '0;
    end else begin
      open_delay <= {open_delay[1:0], 1'b1};
      port_open <= {LANES{open_delay[2]}};
    end
  end

endmodule

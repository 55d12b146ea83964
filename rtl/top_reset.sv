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
  output logic [LANES-1:0] port_open          // ing_ready and egr_valid allowed
);

  logic       reset_first;
  logic [1:0] open_delay;

  // RESET REGISTERS
  // The copies are one logical register. Each sits in the region that it
  // resets, because a single register cannot reach across the die in a cycle.
  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    lane_reset_n <= {LANES{reset_first}};
    table_reset_n <= reset_first;
    north_reset_n <= {LANES{reset_first}};
    south_reset_n <= {LANES{reset_first}};
  end

  // PORT ENABLE
  // The partitions register their reset once more, so they leave reset one
  // cycle after the top. Two more stages keep the ports shut until they have.
  always_ff @(posedge clk) begin
    if (!north_reset_n[0]) begin
      open_delay <= '0;
      port_open <= '0;
    end else begin
      open_delay <= {open_delay[0], 1'b1};
      port_open <= {LANES{open_delay[1]}};
    end
  end

endmodule

// Reset registers of the top and the port enable that covers every partition's reset.
module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,                 // second register, to the partitions and the top
  output logic port_open                // ing_ready and egr_valid allowed
);

  logic       reset_first;
  logic [1:0] open_delay;

  // RESET REGISTERS
  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    reset_n <= reset_first;
  end

  // PORT ENABLE
  // The partitions register reset_n once more, so they leave reset one cycle
  // after the top. Two more stages keep the ports shut until they have.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_delay <= '0;
      port_open <= 1'b0;
    end else begin
      open_delay <= {open_delay[0], 1'b1};
      port_open <= open_delay[1];
    end
  end

endmodule

// Simulation model of the 256 x 128 SRAM macro, for runs outside sign-off.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Read data lasts one cycle. After a cycle with ce_in low the kit's model
  // gives unknown data, so this one gives a scrambled word that a bench sees.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out ^ {16{8'hA5}};
    end
  end

endmodule

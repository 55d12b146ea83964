// Two-entry egress skid whose entries alternate, for a ready that arrives late in the cycle.
module top_egress_skid #(
  parameter int WIDTH = 8,
  parameter int SELECT_COPIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,          // beats may be taken, low while rst_n is
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             full;
  logic             write_select;   // entry that takes the next beat
  logic             push;
  logic             pop;
  logic [1:0]       entry_clk;

  // The entry that holds the oldest beat is kept in one register for each
  // slice of the word, because a single select register with 578 loads
  // missed the output budget behind its buffer tree.
  localparam int SLICE_BITS = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [SELECT_COPIES-1:0] slice_select;   // entry of the oldest beat, per slice

  assign in_ready = !full && open;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      write_select <= 1'b0;
      slice_select <= '0;
    end else begin
      if (push && !pop) begin
        out_valid <= 1'b1;
        full <= out_valid;
      end else if (pop && !push) begin
        out_valid <= full;
        full <= 1'b0;
      end
      if (push) begin
        write_select <= !write_select;
      end
      if (pop) begin
        slice_select <= ~slice_select;
      end
    end
  end

  // ENTRIES
  // The free entry takes the input in every cycle that the skid isn't full,
  // and keeps it once push moves write_select on. The gate enables come from
  // registers alone, and out_ready only moves slice_select.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!full && write_select == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= in_data;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] = slice_select[bit_index / SLICE_BITS] ? g_entry[1].data[bit_index] : g_entry[0].data[bit_index];
    end
  end

endmodule

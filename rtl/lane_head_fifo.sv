// FIFO with a registered head, so that its reader sees no read mux.
module lane_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic             head_free;
  logic             store_valid;
  logic [WIDTH-1:0] store_data;
  logic             store_full;
  logic             store_push;
  logic             store_pop;
  logic             head_load;
  logic             head_clk;

  assign head_free = !head_valid || pop;
  assign store_pop = head_free && store_valid;
  assign store_push = push && !(head_free && !store_valid);
  assign head_load = head_free && (store_valid || push);
  assign full = head_valid && store_full;

  // STORE
  lane_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (store_push),
    .push_data  (push_data),
    .pop        (store_pop),
    .head_valid (store_valid),
    .head_data  (store_data),
    .full       (store_full)
  );

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= store_valid || push;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_valid ? store_data : push_data;
  end

endmodule

// Tunnel table partition: four read replicas of 1,024 SEC-DED protected actions.
module tunnel_table
  import encap_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [TABLE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TABLE_SCAN_CHAINS-1:0]   scan_out,

  input  logic [LANES-1:0]               req_valid,
  input  logic [INDEX_BITS*LANES-1:0]    req_index,
  output logic [LANES-1:0]               rsp_valid,
  output logic [ACTION_BITS*LANES-1:0]   rsp_action,
  output logic [2*LANES-1:0]             rsp_status,

  input  logic                           cfg_wr_valid,
  input  logic                           cfg_wr_raw,
  input  logic [INDEX_BITS-1:0]          cfg_wr_index,
  input  logic [WORD_BITS-1:0]           cfg_wr_word
);

  logic                  reset_n;
  logic [LANES-1:0]      lookup_valid;
  logic [INDEX_BITS-1:0] lookup_index [LANES];

  logic                  write_request;
  logic                  write_valid;
  logic                  write_raw;
  logic [INDEX_BITS-1:0] write_index;
  logic [WORD_BITS-1:0]  write_data;
  logic [WORD_BITS-1:0]  encoded_word;
  logic [WORD_BITS-1:0]  write_word;
  logic                  write_clk;

  assign scan_out = '0;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  // The write gate takes its enable from the port register, because its clock
  // runs ahead of the registers and the bus budget at the pin leaves no time
  // for it. The top holds the write word, so it is taken a cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      write_request <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      lookup_valid <= req_valid;
      write_request <= cfg_wr_valid;
      write_valid <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_index[lane] <= req_index[INDEX_BITS*lane +: INDEX_BITS];
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_raw <= cfg_wr_raw;
    write_index <= cfg_wr_index;
    write_data <= cfg_wr_word;
  end

  // The row address gives a write priority, so a lookup in the write cycle
  // would read the wrong row of its bank. Only the check reads reset_low and
  // reset_seen. The check waits for the first reset to last RESET_ARM cycles
  // in a row: before that the table's reset register and the top's two ahead
  // of it may hold any value, and three cycles of a low reset_n from that
  // start are no reset (a gate-level run from a random start, seed 1, fired
  // the check in the fourth cycle, before the real reset had reached it).
  localparam int RESET_ARM = 4;
  logic [2:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_low <= '0;
    end else if (reset_low != 3'(RESET_ARM)) begin
      reset_low <= reset_low + 1'b1;
    end
    if (reset_low == 3'(RESET_ARM)) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && write_valid) begin
      assert (lookup_valid == '0)
        else $error("table write met a lookup in the same SRAM cycle");
    end
  end

  // WRITE WORD
  table_secded_encode u_encode (
    .action (write_data[ACTION_BITS-1:0]),
    .word   (encoded_word)
  );

  assign write_word = write_raw ? write_data : encoded_word;

  // REPLICAS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_replica
    table_replica u_replica (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .lookup_valid (lookup_valid[lane]),
      .lookup_index (lookup_index[lane]),
      .write_valid  (write_valid),
      .write_index  (write_index),
      .write_word   (write_word),
      .rsp_valid    (rsp_valid[lane]),
      .rsp_action   (rsp_action[ACTION_BITS*lane +: ACTION_BITS]),
      .rsp_status   (rsp_status[2*lane +: 2])
    );
  end

endmodule

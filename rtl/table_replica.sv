// One read replica of the tunnel table: four banks, bank select and correction.
module table_replica
  import encap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   lookup_valid,
  input  logic [INDEX_BITS-1:0]  lookup_index,
  input  logic                   write_valid,
  input  logic [INDEX_BITS-1:0]  write_index,
  input  logic [WORD_BITS-1:0]   write_word,

  output logic                   rsp_valid,
  output logic [ACTION_BITS-1:0] rsp_action,
  output logic [1:0]             rsp_status
);

  localparam int BANK_BITS = $clog2(TABLE_BANKS);
  localparam int ROW_BITS = INDEX_BITS - BANK_BITS;

  logic [ROW_BITS-1:0]  row;
  logic [BANK_BITS-1:0] lookup_bank;
  logic [BANK_BITS-1:0] write_bank;
  logic [WORD_BITS-1:0] bank_word [TABLE_BANKS];

  logic                 read_valid;
  logic [BANK_BITS-1:0] read_bank;
  logic                 select_valid;
  logic [WORD_BITS-1:0] select_word;
  logic                 select_clk;
  logic                 correct_clk;

  logic [ACTION_BITS-1:0] corrected_action;
  logic [1:0]             corrected_status;

  // BANKS
  assign lookup_bank = lookup_index[INDEX_BITS-1:ROW_BITS];
  assign write_bank = write_index[INDEX_BITS-1:ROW_BITS];
  assign row = write_valid ? write_index[ROW_BITS-1:0] : lookup_index[ROW_BITS-1:0];

  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank
    logic read;
    logic write;

    assign read = lookup_valid && lookup_bank == BANK_BITS'(b);
    assign write = write_valid && write_bank == BANK_BITS'(b);

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read || write),
      .we    (write),
      .addr  (row),
      .wdata (write_word),
      .rdata (bank_word[b])
    );
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      select_valid <= read_valid;
      rsp_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= lookup_bank;
  end

  // BANK SELECT
  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_word <= bank_word[read_bank];
  end

  // CORRECTION
  table_secded_decode u_decode (
    .word   (select_word),
    .action (corrected_action),
    .status (corrected_status)
  );

  clock_gate u_correct_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    rsp_action <= corrected_action;
    rsp_status <= corrected_status;
  end

endmodule

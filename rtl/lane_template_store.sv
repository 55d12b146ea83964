// Six template SRAMs, one per 16-byte word, with the write port and the 768-bit row register.
module lane_template_store
  import encap_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_wr_valid,
  input  logic [TEMPLATE_ADDR_BITS-1:0] cfg_wr_addr,
  input  logic [WORD_BITS-1:0]          cfg_wr_data,
  output logic                          write_busy,

  input  logic                          read,
  input  logic [7:0]                    read_template,

  output logic                          row_load,
  output logic [8*MAX_HEADER_BYTES-1:0] row
);

  // WRITE REGISTERS
  // The write gate takes its enable from the port register, because its clock
  // runs ahead of the registers and the bus budget at the pin leaves no time
  // for it. The top holds address and data, so they are taken a cycle later.
  logic                          write_request;
  logic                          write_valid;
  logic [TEMPLATE_ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0]          write_data;
  logic                          write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_valid <= 1'b0;
      row_load <= 1'b0;
    end else begin
      write_request <= cfg_wr_valid;
      write_valid <= write_request;
      row_load <= read;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= cfg_wr_addr;
    write_data <= cfg_wr_data;
  end

  // A write has priority, so the read decision waits while one is pending.
  assign write_busy = write_valid;

  // SRAMS
  // Word w of template t lives at address t of SRAM w, byte 16w in bits 127:120.
  logic [WORD_BITS-1:0] word_out [TEMPLATE_WORDS];
  logic [7:0]           address;

  assign address = write_valid ? write_addr[TEMPLATE_ADDR_BITS-1:3] : read_template;

  for (genvar w = 0; w < TEMPLATE_WORDS; w++) begin : g_word
    logic write_here;

    assign write_here = write_valid && write_addr[2:0] == 3'(w);

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read || write_here),
      .we    (write_here),
      .addr  (address),
      .wdata (write_data),
      .rdata (word_out[w])
    );
  end

  // ROW REGISTER
  // Read data lasts one cycle, so the row is captured after every read and the
  // read decision has already made room for it.
  logic [8*MAX_HEADER_BYTES-1:0] row_next;
  logic                          row_clk;

  for (genvar b = 0; b < MAX_HEADER_BYTES; b++) begin : g_byte
    assign row_next[8*b +: 8] = word_out[b / 16][8*(15 - b % 16) +: 8];
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_next;
  end

endmodule

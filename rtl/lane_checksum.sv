// Outer IPv4 header checksum in two adder stages, inserted as the header leaves for the merge.
module lane_checksum
  import encap_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [8*MAX_HEADER_BYTES-1:0] in_row,
  input  logic [POP_BITS-1:0]           in_push,
  input  logic [6:0]                    in_l3,
  input  logic                          in_checksum,
  input  logic                          in_drop,

  output logic                          window_valid,
  output logic                          header_room,
  output logic                          header_valid,
  input  logic                          header_ready,
  output logic [8*MAX_HEADER_BYTES-1:0] header_row,
  output logic [POP_BITS-1:0]           header_push,
  output logic                          header_drop
);

  localparam int ROW_BITS = 8 * MAX_HEADER_BYTES;
  localparam int WINDOW_BITS = 160;
  localparam int SKID_BITS = ROW_BITS + 32 + POP_BITS + 7 + 2;

  // WINDOW STAGE
  // Bytes l3 to l3 + 19 of the patched row, zero past its end.
  logic [WINDOW_BITS-1:0] window;
  logic [ROW_BITS-1:0]    window_row;
  logic [POP_BITS-1:0]    window_push;
  logic [6:0]             window_l3;
  logic                   window_checksum;
  logic                   window_drop;
  logic                   window_clk;
  logic                   skid_ready;

  assign in_ready = !window_valid || skid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (in_ready) begin
      window_valid <= in_valid;
    end
  end

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (in_valid && in_ready),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= WINDOW_BITS'({(WINDOW_BITS)'(0), in_row} >> {in_l3, 3'd0});
    window_row <= in_row;
    window_push <= in_push;
    window_l3 <= in_l3;
    window_checksum <= in_checksum;
    window_drop <= in_drop;
  end

  // FIRST ADDER STAGE
  // End-around carry-save adders reduce the nine words to two. Word 5 is the
  // checksum itself and counts as zero.
  function automatic logic [31:0] add3(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {sum, carry[14:0], carry[15]};
  endfunction

  logic [15:0] word [10];
  logic [31:0] level1 [3];
  logic [31:0] level2 [2];
  logic [31:0] level3;
  logic [31:0] level4;

  for (genvar i = 0; i < 10; i++) begin : g_word
    assign word[i] = {window[16*i +: 8], window[16*i+8 +: 8]};
  end

  assign level1[0] = add3(word[0], word[1], word[2]);
  assign level1[1] = add3(word[3], word[4], word[6]);
  assign level1[2] = add3(word[7], word[8], word[9]);
  assign level2[0] = add3(level1[0][31:16], level1[0][15:0], level1[1][31:16]);
  assign level2[1] = add3(level1[1][15:0], level1[2][31:16], level1[2][15:0]);
  assign level3 = add3(level2[0][31:16], level2[0][15:0], level2[1][31:16]);
  assign level4 = add3(level3[31:16], level3[15:0], level2[1][15:0]);

  // HEADER SKID
  logic [SKID_BITS-1:0] skid_out;
  logic [31:0]          sums;
  logic [6:0]           header_l3;
  logic                 header_checksum;
  logic [ROW_BITS-1:0]  header_plain;

  stream_skid #(
    .WIDTH (SKID_BITS)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (window_valid),
    .in_ready  (skid_ready),
    .in_data   ({window_row, level4, window_push, window_l3, window_checksum, window_drop}),
    .out_valid (header_valid),
    .out_ready (header_ready),
    .out_data  (skid_out)
  );

  assign header_room = skid_ready;
  assign {header_plain, sums, header_push, header_l3, header_checksum, header_drop} = skid_out;

  // SECOND ADDER STAGE AND INSERT
  logic [16:0] total_plain;
  logic [15:0] total_plus;
  logic [15:0] checksum;
  logic [7:0]  checksum_position;

  assign total_plain = 17'(sums[31:16]) + 17'(sums[15:0]);
  assign total_plus = sums[31:16] + sums[15:0] + 16'd1;
  assign checksum = ~(total_plain[16] ? total_plus : total_plain[15:0]);
  assign checksum_position = 8'(header_l3) + 8'd10;

  for (genvar b = 0; b < MAX_HEADER_BYTES; b++) begin : g_insert
    always_comb begin
      if (header_checksum && checksum_position == 8'(b)) begin
        header_row[8*b +: 8] = checksum[15:8];
      end else if (header_checksum && checksum_position == 8'(b - 1)) begin
        header_row[8*b +: 8] = checksum[7:0];
      end else begin
        header_row[8*b +: 8] = header_plain[8*b +: 8];
      end
    end
  end

endmodule

// SEC-DED check and single-bit correction of one stored table word.
module table_secded_decode
  import encap_pkg::*;
(
  input  logic [WORD_BITS-1:0]   word,
  output logic [ACTION_BITS-1:0] action,
  output logic [1:0]             status
);

  localparam int CHECK_BITS = WORD_BITS - ACTION_BITS - 1;

  function automatic int data_position(int index);
    int position;
    position = 2;
    for (int i = 0; i <= index; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  logic [WORD_BITS-1:0]   expected;
  logic [CHECK_BITS-1:0]  syndrome;
  logic                   parity;
  logic [ACTION_BITS-1:0] flip;

  // SYNDROME AND PARITY
  table_secded_encode u_check (
    .action (word[ACTION_BITS-1:0]),
    .word   (expected)
  );

  assign syndrome = expected[WORD_BITS-2:ACTION_BITS] ^ word[WORD_BITS-2:ACTION_BITS];
  assign parity = ^word;

  // CORRECTION
  for (genvar i = 0; i < ACTION_BITS; i++) begin : g_flip
    localparam logic [CHECK_BITS-1:0] POSITION = CHECK_BITS'(data_position(i));
    assign flip[i] = parity && syndrome == POSITION;
  end

  assign action = word[ACTION_BITS-1:0] ^ flip;

  always_comb begin
    if (parity) begin
      status = STATUS_CORRECTED;
    end else if (syndrome != '0) begin
      status = STATUS_UNCORRECTABLE;
    end else begin
      status = STATUS_CLEAN;
    end
  end

endmodule

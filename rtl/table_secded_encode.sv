// Extended Hamming (127,120) code word of one action.
module table_secded_encode
  import encap_pkg::*;
(
  input  logic [ACTION_BITS-1:0] action,
  output logic [WORD_BITS-1:0]   word
);

  localparam int CHECK_BITS = WORD_BITS - ACTION_BITS - 1;

  // Action bit i sits at the i-th code position that is not a power of two.
  function automatic logic [ACTION_BITS-1:0] position_mask(int check_index);
    logic [ACTION_BITS-1:0] mask;
    int position;
    position = 2;
    for (int i = 0; i < ACTION_BITS; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      mask[i] = position[check_index];
    end
    return mask;
  endfunction

  logic [CHECK_BITS-1:0] check;

  // HAMMING CHECK BITS
  for (genvar k = 0; k < CHECK_BITS; k++) begin : g_check
    localparam logic [ACTION_BITS-1:0] MASK = position_mask(k);
    assign check[k] = ^(action & MASK);
  end

  // OVERALL PARITY
  assign word[ACTION_BITS-1:0] = action;
  assign word[WORD_BITS-2:ACTION_BITS] = check;
  assign word[WORD_BITS-1] = ^{action, check};

endmodule

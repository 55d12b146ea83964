// Drop decision of a packet once its action is known.
module lane_drop
  import encap_pkg::*;
(
  input  logic                early_drop,   // pop above 96 or above the packet length
  input  logic                empty_body,   // pop equal to the packet length
  input  logic [1:0]          status,
  input  logic [POP_BITS-1:0] push,
  output logic                drop
);

  assign drop = early_drop
             || status == STATUS_UNCORRECTABLE
             || push > POP_BITS'(MAX_HEADER_BYTES)
             || (empty_body && push == '0);

endmodule

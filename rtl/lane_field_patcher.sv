// Writes the L3 length and the tunnel fields into the template row.
module lane_field_patcher
  import encap_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     read,
  input  logic [ACTION_BITS-1:0]                   read_action,
  input  logic [1:0]                               read_status,
  input  logic [LANE_HASH_BITS+LANE_INFO_BITS-1:0] read_entry,

  input  logic                                     row_load,
  input  logic [8*MAX_HEADER_BYTES-1:0]            row,
  output logic                                     row_valid,

  output logic                                     out_valid,
  input  logic                                     out_ready,
  output logic [8*MAX_HEADER_BYTES-1:0]            out_row,
  output logic [POP_BITS-1:0]                      out_push,
  output logic [6:0]                               out_l3,
  output logic                                     out_checksum,
  output logic                                     out_drop
);

  localparam int ROW_BITS = 8 * MAX_HEADER_BYTES;
  localparam int SHIFTED_BYTES = 31;

  // READ STAGE
  logic [ACTION_BITS-1:0]                   action;
  logic [1:0]                               status;
  logic [LANE_HASH_BITS+LANE_INFO_BITS-1:0] entry;
  logic                                     read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    action <= read_action;
    status <= read_status;
    entry <= read_entry;
  end

  logic [POP_BITS-1:0]       push;
  logic [2:0]                kind;
  logic [6:0]                l3;
  logic [6:0]                l4;
  logic [23:0]               vni;
  logic [39:0]               key;
  logic                      ipv6;
  logic                      l3_on;
  logic                      label1_on;
  logic [LANE_HASH_BITS-1:0] hash;
  logic [15:0]               body_length;
  logic                      early_drop;
  logic                      empty_body;

  assign push = action[ACT_PUSH_LSB +: POP_BITS];
  assign kind = action[ACT_KIND_LSB +: 3];
  assign l3 = action[ACT_L3_LSB +: 7];
  assign l4 = action[ACT_L4_LSB +: 7];
  assign vni = action[ACT_VNI_LSB +: 24];
  assign key = action[ACT_KEY_LSB +: 40];
  assign ipv6 = action[ACT_FLAGS_LSB + FLAG_IPV6];
  assign l3_on = action[ACT_FLAGS_LSB + FLAG_L3];
  assign label1_on = action[ACT_FLAGS_LSB + FLAG_LABEL1];
  assign {hash, body_length, early_drop, empty_body} = entry;

  // LENGTHS AND DROP
  logic [15:0] l3_length;
  logic [15:0] udp_length;
  logic [7:0]  l3_position;
  logic [7:0]  udp_position;
  logic        udp_on;
  logic        drop;

  assign l3_length = body_length + 16'(push) - 16'(l3) - (ipv6 ? 16'd40 : 16'd0);
  assign udp_length = body_length + 16'(push) - 16'(l4);
  assign l3_position = 8'(l3) + (ipv6 ? 8'd4 : 8'd2);
  assign udp_position = 8'(l4) + 8'd4;
  assign udp_on = kind == KIND_VXLAN || kind == KIND_MPLS_UDP;

  lane_drop u_drop (
    .early_drop (early_drop),
    .empty_body (empty_body),
    .status     (status),
    .push       (push),
    .drop       (drop)
  );

  // TUNNEL FIELDS
  // Sixteen bytes from T, each with a byte mask and an upper-nibble mask for the
  // last byte of a label. The UDP length goes in separately after the shift.
  logic [15:0]  source_port;
  logic [19:0]  label0;
  logic [19:0]  label1;
  logic [127:0] tunnel_data;
  logic [15:0]  tunnel_full;
  logic [15:0]  tunnel_nibble;

  assign source_port = {2'b11, hash};
  assign label0 = key[39:20];
  assign label1 = key[19:0];

  always_comb begin
    tunnel_data = '0;
    tunnel_full = '0;
    tunnel_nibble = '0;
    case (kind)
      KIND_VXLAN: begin
        tunnel_data[0 +: 16] = {source_port[7:0], source_port[15:8]};
        tunnel_full[1:0] = 2'b11;
        tunnel_data[96 +: 24] = {vni[7:0], vni[15:8], vni[23:16]};
        tunnel_full[14:12] = 3'b111;
      end
      KIND_GRE: begin
        tunnel_data[32 +: 32] = {key[7:0], key[15:8], key[23:16], key[31:24]};
        tunnel_full[7:4] = 4'b1111;
      end
      KIND_MPLS_UDP: begin
        tunnel_data[0 +: 16] = {source_port[7:0], source_port[15:8]};
        tunnel_full[1:0] = 2'b11;
        tunnel_data[64 +: 24] = {label0[3:0], 4'd0, label0[11:4], label0[19:12]};
        tunnel_full[9:8] = 2'b11;
        tunnel_nibble[10] = 1'b1;
        if (label1_on) begin
          tunnel_data[96 +: 24] = {label1[3:0], 4'd0, label1[11:4], label1[19:12]};
          tunnel_full[13:12] = 2'b11;
          tunnel_nibble[14] = 1'b1;
        end
      end
      KIND_MPLS_GRE: begin
        tunnel_data[32 +: 24] = {label0[3:0], 4'd0, label0[11:4], label0[19:12]};
        tunnel_full[5:4] = 2'b11;
        tunnel_nibble[6] = 1'b1;
        if (label1_on) begin
          tunnel_data[64 +: 24] = {label1[3:0], 4'd0, label1[11:4], label1[19:12]};
          tunnel_full[9:8] = 2'b11;
          tunnel_nibble[10] = 1'b1;
        end
      end
      KIND_MPLS_ETH: begin
        tunnel_data[0 +: 24] = {label0[3:0], 4'd0, label0[11:4], label0[19:12]};
        tunnel_full[1:0] = 2'b11;
        tunnel_nibble[2] = 1'b1;
        if (label1_on) begin
          tunnel_data[32 +: 24] = {label1[3:0], 4'd0, label1[11:4], label1[19:12]};
          tunnel_full[5:4] = 2'b11;
          tunnel_nibble[6] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // FINE SHIFT
  // T is split into T[3:0] here and T[6:4] in the patch cycle.
  logic [8*SHIFTED_BYTES-1:0] shifted_data;
  logic [SHIFTED_BYTES-1:0]   shifted_full;
  logic [SHIFTED_BYTES-1:0]   shifted_nibble;

  assign shifted_data = (8*SHIFTED_BYTES)'(tunnel_data) << {l4[3:0], 3'd0};
  assign shifted_full = SHIFTED_BYTES'(tunnel_full) << l4[3:0];
  assign shifted_nibble = SHIFTED_BYTES'(tunnel_nibble) << l4[3:0];

  // ROW STAGE
  logic                       patch_clk;
  logic                       row_ready;
  logic [POP_BITS-1:0]        row_push;
  logic [6:0]                 row_l3;
  logic [2:0]                 row_coarse;
  logic                       row_l3_on;
  logic                       row_checksum;
  logic                       row_udp_on;
  logic [7:0]                 row_l3_position;
  logic [7:0]                 row_udp_position;
  logic [15:0]                row_l3_length;
  logic [15:0]                row_udp_length;
  logic [8*SHIFTED_BYTES-1:0] row_tunnel_data;
  logic [SHIFTED_BYTES-1:0]   row_tunnel_full;
  logic [SHIFTED_BYTES-1:0]   row_tunnel_nibble;
  logic                       row_drop;

  assign row_ready = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  clock_gate u_patch_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    row_push <= push;
    row_l3 <= l3;
    row_coarse <= l4[6:4];
    row_l3_on <= l3_on;
    row_checksum <= l3_on && !ipv6;
    row_udp_on <= udp_on;
    row_l3_position <= l3_position;
    row_udp_position <= udp_position;
    row_l3_length <= l3_length;
    row_udp_length <= udp_length;
    row_tunnel_data <= shifted_data;
    row_tunnel_full <= shifted_full;
    row_tunnel_nibble <= shifted_nibble;
    row_drop <= drop;
  end

  // PATCH
  logic [ROW_BITS-1:0]         placed_data;
  logic [MAX_HEADER_BYTES-1:0] placed_full;
  logic [MAX_HEADER_BYTES-1:0] placed_nibble;
  logic [ROW_BITS-1:0]         patched;

  assign placed_data = ROW_BITS'({(ROW_BITS)'(0), row_tunnel_data} << {row_coarse, 7'd0});
  assign placed_full = MAX_HEADER_BYTES'({MAX_HEADER_BYTES'(0), row_tunnel_full} << {row_coarse, 4'd0});
  assign placed_nibble = MAX_HEADER_BYTES'({MAX_HEADER_BYTES'(0), row_tunnel_nibble} << {row_coarse, 4'd0});

  for (genvar b = 0; b < MAX_HEADER_BYTES; b++) begin : g_patch
    logic [7:0] l3_byte;
    logic [7:0] tunnel_byte;

    always_comb begin
      if (row_l3_on && row_l3_position == 8'(b)) begin
        l3_byte = row_l3_length[15:8];
      end else if (row_l3_on && row_l3_position == 8'(b - 1)) begin
        l3_byte = row_l3_length[7:0];
      end else begin
        l3_byte = row[8*b +: 8];
      end
    end

    always_comb begin
      if (placed_full[b]) begin
        tunnel_byte = placed_data[8*b +: 8];
      end else if (placed_nibble[b]) begin
        tunnel_byte = {placed_data[8*b+4 +: 4], l3_byte[3:0]};
      end else if (row_udp_on && row_udp_position == 8'(b)) begin
        tunnel_byte = row_udp_length[15:8];
      end else if (row_udp_on && row_udp_position == 8'(b - 1)) begin
        tunnel_byte = row_udp_length[7:0];
      end else begin
        tunnel_byte = l3_byte;
      end
    end

    assign patched[8*b +: 8] = tunnel_byte;
  end

  // PATCHED ROW
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (row_ready) begin
      out_valid <= row_valid;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (row_valid && row_ready),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_row <= patched;
    out_push <= row_push;
    out_l3 <= row_l3;
    out_checksum <= row_checksum;
    out_drop <= row_drop;
  end

  // ASSERTIONS
  // Only the check reads reset_seen, which waits for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(row_load && row_valid && !row_ready))
        else $error("template row arrived while the row register still held one");
    end
  end

endmodule

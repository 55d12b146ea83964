// Lane partition: pops the outer header, looks up the tunnel action and pushes the new header.
module encap_lane
  import encap_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  input  logic                          ing_valid,
  output logic                          ing_ready,
  input  logic [DATA_BITS-1:0]          ing_data,
  input  logic [KEEP_BITS-1:0]          ing_keep,
  input  logic                          ing_last,
  input  logic [META_BITS-1:0]          ing_meta,

  output logic                          egr_valid,
  input  logic                          egr_ready,
  output logic [DATA_BITS-1:0]          egr_data,
  output logic [KEEP_BITS-1:0]          egr_keep,
  output logic                          egr_last,

  output logic                          tbl_req_valid,
  output logic [INDEX_BITS-1:0]         tbl_req_index,
  input  logic                          tbl_rsp_valid,
  input  logic [ACTION_BITS-1:0]        tbl_rsp_action,
  input  logic [1:0]                    tbl_rsp_status,

  input  logic                          cfg_wr_valid,
  input  logic [TEMPLATE_ADDR_BITS-1:0] cfg_wr_addr,
  input  logic [WORD_BITS-1:0]          cfg_wr_data,
  input  logic                          cfg_hold,
  output logic                          tbl_drained,
  output logic                          evt_drop
);

  localparam int ROW_BITS = 8 * MAX_HEADER_BYTES;
  localparam int INGRESS_BITS = META_BITS + LANE_BEAT_BITS;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  // The partition registers the reset once more. Ingress is closed in every
  // cycle of that register's reset and in the first cycle after it, because
  // the skid's ready is high while it resets. running takes the pin as well,
  // so that it falls in the register's first cycle of reset.
  logic reset_n;
  logic running;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // INGRESS REGISTER
  logic                    ingress_ready;
  logic                    ingress_valid;
  logic                    aligner_ready;
  logic [INGRESS_BITS-1:0] ingress_word;
  logic [DATA_BITS-1:0]    ingress_data;
  logic [KEEP_BITS-1:0]    ingress_keep;
  logic                    ingress_last;
  logic [META_BITS-1:0]    ingress_meta;

  stream_skid #(
    .WIDTH (INGRESS_BITS)
  ) u_ingress (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (ing_valid),
    .in_ready  (ingress_ready),
    .in_data   ({ing_meta, ing_last, ing_keep, ing_data}),
    .out_valid (ingress_valid),
    .out_ready (aligner_ready),
    .out_data  (ingress_word)
  );

  assign ing_ready = ingress_ready && running;
  assign {ingress_meta, ingress_last, ingress_keep, ingress_data} = ingress_word;

  // POP ALIGNER
  logic                      issue_ok;
  logic                      issue;
  logic [INDEX_BITS-1:0]     issue_index;
  logic                      body_pop;
  logic                      aligned_valid;
  logic [LANE_BEAT_BITS-1:0] aligned_beat;
  logic                      aligned_first;
  logic [LANE_INFO_BITS-1:0] aligned_info;

  lane_pop_aligner u_aligner (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (ingress_valid),
    .in_ready    (aligner_ready),
    .in_data     (ingress_data),
    .in_keep     (ingress_keep),
    .in_last     (ingress_last),
    .in_meta     (ingress_meta),
    .issue_ok    (issue_ok),
    .issue       (issue),
    .issue_index (issue_index),
    .body_pop    (body_pop),
    .out_valid   (aligned_valid),
    .out_beat    (aligned_beat),
    .out_first   (aligned_first),
    .out_info    (aligned_info)
  );

  // FLOW HASH
  logic                                     read;
  logic                                     hash_valid;
  logic [LANE_HASH_BITS+LANE_INFO_BITS-1:0] hash_entry;

  lane_flow_hash u_hash (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .body_valid (aligned_valid),
    .body_first (aligned_first),
    .body_data  (aligned_beat[DATA_BITS-1:0]),
    .body_info  (aligned_info),
    .pop        (read),
    .head_valid (hash_valid),
    .head_entry (hash_entry)
  );

  // BODY FIFO
  // The aligner counts every beat against LANE_BODY_DEPTH, so it never overflows.
  logic                      body_valid;
  logic [LANE_BEAT_BITS-1:0] body_beat;

  lane_head_fifo #(
    .WIDTH (LANE_BEAT_BITS),
    .DEPTH (LANE_BODY_DEPTH)
  ) u_body (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (aligned_valid),
    .push_data  (aligned_beat),
    .pop        (body_pop),
    .head_valid (body_valid),
    .head_data  (body_beat),
    .full       ()
  );

  // LOOKUP
  logic                   action_valid;
  logic [ACTION_BITS-1:0] action;
  logic [1:0]             action_status;

  lane_lookup u_lookup (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_index    (issue_index),
    .issue_ok       (issue_ok),
    .cfg_hold       (cfg_hold),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_index  (tbl_req_index),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_action (tbl_rsp_action),
    .tbl_rsp_status (tbl_rsp_status),
    .read           (read),
    .head_valid     (action_valid),
    .head_action    (action),
    .head_status    (action_status),
    .tbl_drained    (tbl_drained)
  );

  // TEMPLATE READ
  // A row read now lands in the row register next cycle and must find a slot there.
  // The slots are the row, patched row and window registers and the 2-entry header
  // skid, so a read goes ahead while at most LANE_HEADER_SLOTS - 1 of them will be
  // taken next cycle.
  logic                write_busy;
  logic                row_load;
  logic [ROW_BITS-1:0] row;
  logic                row_valid;
  logic                patched_valid;
  logic                window_valid;
  logic                header_valid;
  logic                header_room;
  logic                header_take;
  logic [2:0]          slots_taken;

  assign slots_taken = 3'(row_load) + 3'(row_valid) + 3'(patched_valid) + 3'(window_valid)
                     + 3'(header_valid) + 3'(!header_room);
  assign read = action_valid && hash_valid && !write_busy
             && (slots_taken <= 3'(LANE_HEADER_SLOTS - 1) + 3'(header_take));

  lane_template_store u_templates (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .write_busy    (write_busy),
    .read          (read),
    .read_template (action[ACT_TEMPLATE_LSB +: 8]),
    .row_load      (row_load),
    .row           (row)
  );

  // FIELD PATCHER
  logic                patched_ready;
  logic [ROW_BITS-1:0] patched_row;
  logic [POP_BITS-1:0] patched_push;
  logic [6:0]          patched_l3;
  logic                patched_checksum;
  logic                patched_drop;

  lane_field_patcher u_patcher (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .read         (read),
    .read_action  (action),
    .read_status  (action_status),
    .read_entry   (hash_entry),
    .row_load     (row_load),
    .row          (row),
    .row_valid    (row_valid),
    .out_valid    (patched_valid),
    .out_ready    (patched_ready),
    .out_row      (patched_row),
    .out_push     (patched_push),
    .out_l3       (patched_l3),
    .out_checksum (patched_checksum),
    .out_drop     (patched_drop)
  );

  // CHECKSUM
  logic [ROW_BITS-1:0] header_row;
  logic [POP_BITS-1:0] header_push;
  logic                header_drop;

  lane_checksum u_checksum (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (patched_valid),
    .in_ready     (patched_ready),
    .in_row       (patched_row),
    .in_push      (patched_push),
    .in_l3        (patched_l3),
    .in_checksum  (patched_checksum),
    .in_drop      (patched_drop),
    .window_valid (window_valid),
    .header_room  (header_room),
    .header_valid (header_valid),
    .header_ready (header_take),
    .header_row   (header_row),
    .header_push  (header_push),
    .header_drop  (header_drop)
  );

  // MERGE SHIFTER
  logic                      merged_valid;
  logic                      egress_ready;
  logic [LANE_BEAT_BITS-1:0] merged_beat;

  lane_merge_shifter u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .header_valid (header_valid),
    .header_take  (header_take),
    .header_row   (header_row),
    .header_push  (header_push),
    .header_drop  (header_drop),
    .body_valid   (body_valid),
    .body_pop     (body_pop),
    .body_beat    (body_beat),
    .out_valid    (merged_valid),
    .out_ready    (egress_ready),
    .out_beat     (merged_beat),
    .evt_drop     (evt_drop)
  );

  // EGRESS REGISTERS
  // Two entries, each written only while it is empty, so that egr_ready reaches
  // no clock gate. Entry 0 is written during reset, so egr_last is never unknown
  // after reset.
  logic egress_full;

  assign egress_ready = !egress_full;

  lane_fifo #(
    .WIDTH (LANE_BEAT_BITS),
    .DEPTH (2)
  ) u_egress (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       ((merged_valid && egress_ready) || !reset_n),
    .push_data  (merged_beat),
    .pop        (egr_valid && egr_ready),
    .head_valid (egr_valid),
    .head_data  ({egr_last, egr_keep, egr_data}),
    .full       (egress_full)
  );

endmodule

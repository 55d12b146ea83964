// Capstan-ENCAP top: port retiming, configuration decoder, reply merge, counters and the partitions.
module capstan_encap
  import encap_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  input  logic [LANES-1:0]               ing_valid,
  output logic [LANES-1:0]               ing_ready,
  input  logic [DATA_BITS*LANES-1:0]     ing_data,
  input  logic [KEEP_BITS*LANES-1:0]     ing_keep,
  input  logic [LANES-1:0]               ing_last,
  input  logic [META_BITS*LANES-1:0]     ing_meta,

  output logic [LANES-1:0]               egr_valid,
  input  logic [LANES-1:0]               egr_ready,
  output logic [DATA_BITS*LANES-1:0]     egr_data,
  output logic [KEEP_BITS*LANES-1:0]     egr_keep,
  output logic [LANES-1:0]               egr_last
);

  localparam int TABLE_SCAN_BASE = TOP_SCAN_CHAINS;
  localparam int LANE_SCAN_BASE = TOP_SCAN_CHAINS + TABLE_SCAN_CHAINS;
  localparam int INGRESS_BITS = DATA_BITS + KEEP_BITS + 1 + META_BITS;
  localparam int EGRESS_BITS = DATA_BITS + KEEP_BITS + 1;
  localparam int COUNT_WIDTH = $clog2(KEEP_BITS) + 1;
  localparam int REQUEST_BYTES = 34;

  logic reset_n;
  logic port_open;

  // lane side of the retiming skids
  logic [LANES-1:0]     lane_ing_valid;
  logic [LANES-1:0]     lane_ing_ready;
  logic [DATA_BITS-1:0] lane_ing_data [LANES];
  logic [KEEP_BITS-1:0] lane_ing_keep [LANES];
  logic [LANES-1:0]     lane_ing_last;
  logic [META_BITS-1:0] lane_ing_meta [LANES];
  logic [LANES-1:0]     lane_egr_valid;
  logic [LANES-1:0]     lane_egr_ready;
  logic [DATA_BITS-1:0] lane_egr_data [LANES];
  logic [KEEP_BITS-1:0] lane_egr_keep [LANES];
  logic [LANES-1:0]     lane_egr_last;

  logic [LANES-1:0]     ingress_valid;
  logic [LANES-1:0]     ingress_ready;
  logic [LANES-1:0]     egress_valid;
  logic [LANES-1:0]     egress_ready;
  logic [DATA_BITS-1:0] egress_data [LANES];
  logic [KEEP_BITS-1:0] egress_keep [LANES];
  logic [LANES-1:0]     egress_last;
  logic                 head_config;
  logic                 ingress_hold;

  // table buses
  logic [LANES-1:0]              req_valid;
  logic [INDEX_BITS*LANES-1:0]   req_index;
  logic [LANES-1:0]              rsp_valid;
  logic [ACTION_BITS*LANES-1:0]  rsp_action;
  logic [2*LANES-1:0]            rsp_status;

  // configuration
  logic                          cfg_hold;
  logic                          lane_wr_valid;
  logic [TEMPLATE_ADDR_BITS-1:0] lane_wr_addr;
  logic [WORD_BITS-1:0]          lane_wr_data;
  logic                          table_wr_valid;
  logic                          table_wr_raw;
  logic [INDEX_BITS-1:0]         table_wr_index;
  logic [WORD_BITS-1:0]          table_wr_word;

  logic                          reply_valid;
  logic                          reply_ready;
  logic [47:0]                   reply_first_mac;
  logic [47:0]                   reply_second_mac;
  logic [7:0]                    reply_opcode;
  logic [7:0]                    reply_tag;
  logic [15:0]                   reply_address;
  logic [WORD_BITS-1:0]          reply_data;
  logic [2:0]                    reply_status;

  // counters
  logic [LANES-1:0]              drained;
  logic [LANES-1:0]              drop;
  logic [LANES-1:0]              ingress_packet;
  logic [COUNT_WIDTH*LANES-1:0]  ingress_bytes;
  logic [LANES-1:0]              egress_packet;
  logic [COUNT_WIDTH*LANES-1:0]  egress_bytes;
  logic [$clog2(LANES)-1:0]      read_lane;
  logic [3:0]                    read_counter;
  logic [COUNTER_BITS-1:0]       read_value;
  logic                          config_packet;
  logic                          error_reply;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // RESET
  top_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_n   (reset_n),
    .port_open (port_open)
  );

  // INGRESS RETIMING
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ingress
    logic pin_open;
    logic pin_valid;
    logic pin_ready;

    assign pin_valid = ing_valid[lane] && pin_open;
    assign ing_ready[lane] = pin_ready && pin_open;

    if (lane == 0) begin : g_config
      logic pin_config;

      assign pin_open = port_open && !ingress_hold;

      // The pins arrive late, so only the byte compare is done before the
      // skid and the first-beat qualification after it.
      assign pin_config = ing_keep[12] && ing_keep[13]
                          && ing_data[103:96] == CFG_ETHERTYPE[15:8]
                          && ing_data[111:104] == CFG_ETHERTYPE[7:0];

      stream_skid #(
        .WIDTH (INGRESS_BITS + 1)
      ) u_skid (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (pin_valid),
        .in_ready  (pin_ready),
        .in_data   ({pin_config, ing_meta[META_BITS*lane +: META_BITS], ing_last[lane],
                     ing_keep[KEEP_BITS*lane +: KEEP_BITS], ing_data[DATA_BITS*lane +: DATA_BITS]}),
        .out_valid (ingress_valid[lane]),
        .out_ready (ingress_ready[lane]),
        .out_data  ({head_config, lane_ing_meta[lane], lane_ing_last[lane], lane_ing_keep[lane], lane_ing_data[lane]})
      );
    end else begin : g_data
      assign pin_open = port_open;

      stream_skid #(
        .WIDTH (INGRESS_BITS)
      ) u_skid (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (pin_valid),
        .in_ready  (pin_ready),
        .in_data   ({ing_meta[META_BITS*lane +: META_BITS], ing_last[lane],
                     ing_keep[KEEP_BITS*lane +: KEEP_BITS], ing_data[DATA_BITS*lane +: DATA_BITS]}),
        .out_valid (ingress_valid[lane]),
        .out_ready (ingress_ready[lane]),
        .out_data  ({lane_ing_meta[lane], lane_ing_last[lane], lane_ing_keep[lane], lane_ing_data[lane]})
      );

      assign lane_ing_valid[lane] = ingress_valid[lane];
      assign ingress_ready[lane] = lane_ing_ready[lane];
    end

    top_popcount u_ingress_count (
      .clk      (clk),
      .rst_n    (reset_n),
      .transfer (ingress_valid[lane] && ingress_ready[lane]),
      .keep     (lane_ing_keep[lane]),
      .last     (lane_ing_last[lane]),
      .bytes    (ingress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]),
      .packet   (ingress_packet[lane])
    );
  end

  // CONFIGURATION DECODER
  top_cfg_decoder u_cfg_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .head_valid       (ingress_valid[0]),
    .head_ready       (ingress_ready[0]),
    .head_data        (lane_ing_data[0][8*REQUEST_BYTES-1:0]),
    .head_keep        (lane_ing_keep[0][REQUEST_BYTES-1:0]),
    .head_last        (lane_ing_last[0]),
    .head_config      (head_config),
    .lane_valid       (lane_ing_valid[0]),
    .lane_ready       (lane_ing_ready[0]),
    .ingress_hold     (ingress_hold),
    .cfg_hold         (cfg_hold),
    .lane_wr_valid    (lane_wr_valid),
    .lane_wr_addr     (lane_wr_addr),
    .lane_wr_data     (lane_wr_data),
    .table_wr_valid   (table_wr_valid),
    .table_wr_raw     (table_wr_raw),
    .table_wr_index   (table_wr_index),
    .table_wr_word    (table_wr_word),
    .read_lane        (read_lane),
    .read_counter     (read_counter),
    .read_value       (read_value),
    .config_packet    (config_packet),
    .error_reply      (error_reply),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_first_mac  (reply_first_mac),
    .reply_second_mac (reply_second_mac),
    .reply_opcode     (reply_opcode),
    .reply_tag        (reply_tag),
    .reply_address    (reply_address),
    .reply_data       (reply_data),
    .reply_status     (reply_status)
  );

  // REPLY MERGE
  top_reply_merge u_reply_merge (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_first_mac  (reply_first_mac),
    .reply_second_mac (reply_second_mac),
    .reply_opcode     (reply_opcode),
    .reply_tag        (reply_tag),
    .reply_address    (reply_address),
    .reply_data       (reply_data),
    .reply_status     (reply_status),
    .lane_valid       (lane_egr_valid[0]),
    .lane_ready       (lane_egr_ready[0]),
    .lane_data        (lane_egr_data[0]),
    .lane_keep        (lane_egr_keep[0]),
    .lane_last        (lane_egr_last[0]),
    .out_valid        (egress_valid[0]),
    .out_ready        (egress_ready[0]),
    .out_data         (egress_data[0]),
    .out_keep         (egress_keep[0]),
    .out_last         (egress_last[0])
  );

  // EGRESS RETIMING
  // The egress skids are reset with the top and see no beat before the lanes
  // leave reset, so egr_valid needs no port enable.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_egress
    if (lane > 0) begin : g_data
      assign egress_valid[lane] = lane_egr_valid[lane];
      assign lane_egr_ready[lane] = egress_ready[lane];
      assign egress_data[lane] = lane_egr_data[lane];
      assign egress_keep[lane] = lane_egr_keep[lane];
      assign egress_last[lane] = lane_egr_last[lane];
    end

    stream_skid #(
      .WIDTH (EGRESS_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (egress_valid[lane]),
      .in_ready  (egress_ready[lane]),
      .in_data   ({egress_last[lane], egress_keep[lane], egress_data[lane]}),
      .out_valid (egr_valid[lane]),
      .out_ready (egr_ready[lane]),
      .out_data  ({egr_last[lane], egr_keep[KEEP_BITS*lane +: KEEP_BITS], egr_data[DATA_BITS*lane +: DATA_BITS]})
    );

    top_popcount u_egress_count (
      .clk      (clk),
      .rst_n    (reset_n),
      .transfer (egress_valid[lane] && egress_ready[lane]),
      .keep     (egress_keep[lane]),
      .last     (egress_last[lane]),
      .bytes    (egress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]),
      .packet   (egress_packet[lane])
    );
  end

  // COUNTERS
  top_counters u_counters (
    .clk            (clk),
    .rst_n          (reset_n),
    .ingress_packet (ingress_packet),
    .ingress_bytes  (ingress_bytes),
    .egress_packet  (egress_packet),
    .egress_bytes   (egress_bytes),
    .drop           (drop),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .drained        (drained),
    .config_packet  (config_packet),
    .error_reply    (error_reply),
    .read_lane      (read_lane),
    .read_counter   (read_counter),
    .read_value     (read_value)
  );

  // TUNNEL TABLE
  tunnel_table u_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TABLE_SCAN_BASE +: TABLE_SCAN_CHAINS]),
    .scan_out     (scan_out[TABLE_SCAN_BASE +: TABLE_SCAN_CHAINS]),
    .req_valid    (req_valid),
    .req_index    (req_index),
    .rsp_valid    (rsp_valid),
    .rsp_action   (rsp_action),
    .rsp_status   (rsp_status),
    .cfg_wr_valid (table_wr_valid),
    .cfg_wr_raw   (table_wr_raw),
    .cfg_wr_index (table_wr_index),
    .cfg_wr_word  (table_wr_word)
  );

  // LANES
  encap_lane u_lane0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ing_valid      (lane_ing_valid[0]),
    .ing_ready      (lane_ing_ready[0]),
    .ing_data       (lane_ing_data[0]),
    .ing_keep       (lane_ing_keep[0]),
    .ing_last       (lane_ing_last[0]),
    .ing_meta       (lane_ing_meta[0]),
    .egr_valid      (lane_egr_valid[0]),
    .egr_ready      (lane_egr_ready[0]),
    .egr_data       (lane_egr_data[0]),
    .egr_keep       (lane_egr_keep[0]),
    .egr_last       (lane_egr_last[0]),
    .tbl_req_valid  (req_valid[0]),
    .tbl_req_index  (req_index[INDEX_BITS*0 +: INDEX_BITS]),
    .tbl_rsp_valid  (rsp_valid[0]),
    .tbl_rsp_action (rsp_action[ACTION_BITS*0 +: ACTION_BITS]),
    .tbl_rsp_status (rsp_status[2*0 +: 2]),
    .cfg_wr_valid   (lane_wr_valid),
    .cfg_wr_addr    (lane_wr_addr),
    .cfg_wr_data    (lane_wr_data),
    .cfg_hold       (cfg_hold),
    .tbl_drained    (drained[0]),
    .evt_drop       (drop[0])
  );

  encap_lane u_lane1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ing_valid      (lane_ing_valid[1]),
    .ing_ready      (lane_ing_ready[1]),
    .ing_data       (lane_ing_data[1]),
    .ing_keep       (lane_ing_keep[1]),
    .ing_last       (lane_ing_last[1]),
    .ing_meta       (lane_ing_meta[1]),
    .egr_valid      (lane_egr_valid[1]),
    .egr_ready      (lane_egr_ready[1]),
    .egr_data       (lane_egr_data[1]),
    .egr_keep       (lane_egr_keep[1]),
    .egr_last       (lane_egr_last[1]),
    .tbl_req_valid  (req_valid[1]),
    .tbl_req_index  (req_index[INDEX_BITS*1 +: INDEX_BITS]),
    .tbl_rsp_valid  (rsp_valid[1]),
    .tbl_rsp_action (rsp_action[ACTION_BITS*1 +: ACTION_BITS]),
    .tbl_rsp_status (rsp_status[2*1 +: 2]),
    .cfg_wr_valid   (lane_wr_valid),
    .cfg_wr_addr    (lane_wr_addr),
    .cfg_wr_data    (lane_wr_data),
    .cfg_hold       (cfg_hold),
    .tbl_drained    (drained[1]),
    .evt_drop       (drop[1])
  );

  encap_lane u_lane2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ing_valid      (lane_ing_valid[2]),
    .ing_ready      (lane_ing_ready[2]),
    .ing_data       (lane_ing_data[2]),
    .ing_keep       (lane_ing_keep[2]),
    .ing_last       (lane_ing_last[2]),
    .ing_meta       (lane_ing_meta[2]),
    .egr_valid      (lane_egr_valid[2]),
    .egr_ready      (lane_egr_ready[2]),
    .egr_data       (lane_egr_data[2]),
    .egr_keep       (lane_egr_keep[2]),
    .egr_last       (lane_egr_last[2]),
    .tbl_req_valid  (req_valid[2]),
    .tbl_req_index  (req_index[INDEX_BITS*2 +: INDEX_BITS]),
    .tbl_rsp_valid  (rsp_valid[2]),
    .tbl_rsp_action (rsp_action[ACTION_BITS*2 +: ACTION_BITS]),
    .tbl_rsp_status (rsp_status[2*2 +: 2]),
    .cfg_wr_valid   (lane_wr_valid),
    .cfg_wr_addr    (lane_wr_addr),
    .cfg_wr_data    (lane_wr_data),
    .cfg_hold       (cfg_hold),
    .tbl_drained    (drained[2]),
    .evt_drop       (drop[2])
  );

  encap_lane u_lane3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ing_valid      (lane_ing_valid[3]),
    .ing_ready      (lane_ing_ready[3]),
    .ing_data       (lane_ing_data[3]),
    .ing_keep       (lane_ing_keep[3]),
    .ing_last       (lane_ing_last[3]),
    .ing_meta       (lane_ing_meta[3]),
    .egr_valid      (lane_egr_valid[3]),
    .egr_ready      (lane_egr_ready[3]),
    .egr_data       (lane_egr_data[3]),
    .egr_keep       (lane_egr_keep[3]),
    .egr_last       (lane_egr_last[3]),
    .tbl_req_valid  (req_valid[3]),
    .tbl_req_index  (req_index[INDEX_BITS*3 +: INDEX_BITS]),
    .tbl_rsp_valid  (rsp_valid[3]),
    .tbl_rsp_action (rsp_action[ACTION_BITS*3 +: ACTION_BITS]),
    .tbl_rsp_status (rsp_status[2*3 +: 2]),
    .cfg_wr_valid   (lane_wr_valid),
    .cfg_wr_addr    (lane_wr_addr),
    .cfg_wr_data    (lane_wr_data),
    .cfg_hold       (cfg_hold),
    .tbl_drained    (drained[3]),
    .evt_drop       (drop[3])
  );

endmodule

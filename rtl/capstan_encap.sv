// Capstan-ENCAP top: port retiming, configuration decoder, stages across the die, reply merge, counters and the partitions.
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

  logic [LANES-1:0] lane_reset_n;
  logic             table_reset_n;
  logic [LANES-1:0] north_reset_n;
  logic [LANES-1:0] south_reset_n;
  logic [LANES-1:0] port_open;
  logic [LANES-1:0] egress_open;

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

  // configuration, decoder side
  logic                          decoder_hold;
  logic                          decoder_lane_wr;
  logic                          decoder_table_wr;
  logic                          decoder_wr_raw;
  logic [TEMPLATE_ADDR_BITS-1:0] decoder_wr_addr;
  logic [WORD_BITS-1:0]          decoder_wr_data;

  logic                          decoder_reply_valid;
  logic                          decoder_reply_ready;
  logic [47:0]                   decoder_first_mac;
  logic [47:0]                   decoder_second_mac;
  logic [7:0]                    decoder_opcode;
  logic [7:0]                    decoder_tag;
  logic [15:0]                   decoder_address;
  logic [WORD_BITS-1:0]          decoder_data;
  logic [2:0]                    decoder_status;

  // configuration, first write stage
  logic                          hold_stage;
  logic                          lane_wr_stage;
  logic                          table_wr_stage;
  logic                          raw_stage;
  logic [TEMPLATE_ADDR_BITS-1:0] addr_stage;
  logic [WORD_BITS-1:0]          data_stage;
  logic                          stage_clk;

  // configuration, partition side
  logic [LANES-1:0]              cfg_hold;
  logic [LANES-1:0]              lane_wr_valid;
  logic [LANES-1:0]              lane_wr_clk;
  logic                          table_wr_valid;
  logic                          table_wr_raw;
  logic [INDEX_BITS-1:0]         table_wr_index;
  logic [WORD_BITS-1:0]          table_wr_word;
  logic                          table_wr_clk;

  logic                          reply_valid;
  logic                          reply_ready;
  logic [47:0]                   reply_first_mac;
  logic [47:0]                   reply_second_mac;
  logic [7:0]                    reply_opcode;
  logic [7:0]                    reply_tag;
  logic [15:0]                   reply_address;
  logic [WORD_BITS-1:0]          reply_data;
  logic [2:0]                    reply_status;
  logic                          reply_clk;

  // counters
  logic [LANES-1:0]              drained;
  logic [LANES-1:0]              drop;
  logic [LANES-1:0]              ingress_packet;
  logic [COUNT_WIDTH*LANES-1:0]  ingress_bytes;
  logic [LANES-1:0]              egress_packet;
  logic [COUNT_WIDTH*LANES-1:0]  egress_bytes;
  logic [$clog2(LANES)-1:0]      read_lane;
  logic [3:0]                    read_counter;
  logic [$clog2(LANES)-1:0]      read_lane_stage;
  logic [4*LANES-1:0]            read_counter_stage;
  logic [COUNTER_BITS-1:0]       read_value;
  logic [COUNTER_BITS-1:0]       read_result;
  logic                          config_packet;
  logic                          error_reply;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // RESET
  top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_reset_n  (lane_reset_n),
    .table_reset_n (table_reset_n),
    .north_reset_n (north_reset_n),
    .south_reset_n (south_reset_n),
    .port_open     (port_open),
    .egress_open   (egress_open)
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
      logic pin_start;    // the pin's next beat starts a packet

      // The decoder's hold closes the pin only between packets, so that a
      // data packet already begun is never held behind a request.
      assign pin_open = port_open[lane] && !(ingress_hold && pin_start);

      always_ff @(posedge clk) begin
        if (!north_reset_n[lane]) begin
          pin_start <= 1'b1;
        end else if (pin_valid && pin_ready) begin
          pin_start <= ing_last[lane];
        end
      end

      // The pins arrive late, so only the byte compare is done before the
      // skid and the first-beat qualification after it.
      assign pin_config = ing_keep[12] && ing_keep[13]
                          && ing_data[103:96] == CFG_ETHERTYPE[15:8]
                          && ing_data[111:104] == CFG_ETHERTYPE[7:0];

      stream_skid #(
        .WIDTH (INGRESS_BITS + 1)
      ) u_skid (
        .clk       (clk),
        .rst_n     (north_reset_n[lane]),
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
      assign pin_open = port_open[lane];

      stream_skid #(
        .WIDTH (INGRESS_BITS)
      ) u_skid (
        .clk       (clk),
        .rst_n     (north_reset_n[lane]),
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
      .rst_n    (north_reset_n[lane]),
      .transfer (pin_valid && pin_ready),
      .keep     (ing_keep[KEEP_BITS*lane +: KEEP_BITS]),
      .last     (ing_last[lane]),
      .bytes    (ingress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]),
      .packet   (ingress_packet[lane])
    );
  end

  // CONFIGURATION DECODER
  top_cfg_decoder u_cfg_decoder (
    .clk              (clk),
    .rst_n            (north_reset_n[0]),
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
    .cfg_hold         (decoder_hold),
    .lane_wr_valid    (decoder_lane_wr),
    .table_wr_valid   (decoder_table_wr),
    .wr_raw           (decoder_wr_raw),
    .wr_addr          (decoder_wr_addr),
    .wr_data          (decoder_wr_data),
    .read_lane        (read_lane),
    .read_counter     (read_counter),
    .read_value       (read_result),
    .config_packet    (config_packet),
    .error_reply      (error_reply),
    .reply_valid      (decoder_reply_valid),
    .reply_ready      (decoder_reply_ready),
    .reply_first_mac  (decoder_first_mac),
    .reply_second_mac (decoder_second_mac),
    .reply_opcode     (decoder_opcode),
    .reply_tag        (decoder_tag),
    .reply_address    (decoder_address),
    .reply_data       (decoder_data),
    .reply_status     (decoder_status)
  );

  // WRITE STAGES
  // The decoder stands near lane 0, and cfg_hold and the write buses cross the
  // die to every lane and the table. All of them take the same two stages, so
  // the table write still reaches its pins one cycle after cfg_hold reaches
  // the lanes'. The first stage is shared and the second has a copy for each
  // destination. Data registers load ahead of or with their valid and hold
  // until the next write, because both partitions take them a cycle after it.
  always_ff @(posedge clk) begin
    if (!north_reset_n[0]) begin
      hold_stage <= 1'b0;
      lane_wr_stage <= 1'b0;
      table_wr_stage <= 1'b0;
    end else begin
      hold_stage <= decoder_hold;
      lane_wr_stage <= decoder_lane_wr;
      table_wr_stage <= decoder_table_wr;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (decoder_hold || decoder_lane_wr),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    raw_stage <= decoder_wr_raw;
    addr_stage <= decoder_wr_addr;
    data_stage <= decoder_wr_data;
  end

  // cfg_hold enters each lane low on its east edge, and the template bus high.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!south_reset_n[lane]) begin
        cfg_hold[lane] <= 1'b0;
      end else begin
        cfg_hold[lane] <= hold_stage;
      end
      if (!north_reset_n[lane]) begin
        lane_wr_valid[lane] <= 1'b0;
      end else begin
        lane_wr_valid[lane] <= lane_wr_stage;
      end
    end
    if (!table_reset_n) begin
      table_wr_valid <= 1'b0;
    end else begin
      table_wr_valid <= table_wr_stage;
    end
  end

  // Each lane's template bus has its own register beside the lane. One set
  // of registers for all four lanes stood near lane 3 and reached lane 0 over
  // 300 um of wire (run top-43, -167.3 ps).
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_wr
    clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_wr_stage),
      .scan_en   (scan_en),
      .gated_clk (lane_wr_clk[lane])
    );

    logic [TEMPLATE_ADDR_BITS-1:0] addr;
    logic [WORD_BITS-1:0]          data;

    always_ff @(posedge lane_wr_clk[lane]) begin
      addr <= addr_stage;
      data <= data_stage;
    end
  end

  clock_gate u_table_wr_gate (
    .clk       (clk),
    .enable    (hold_stage),
    .scan_en   (scan_en),
    .gated_clk (table_wr_clk)
  );

  always_ff @(posedge table_wr_clk) begin
    table_wr_raw <= raw_stage;
    table_wr_index <= addr_stage[INDEX_BITS-1:0];
    table_wr_word <= data_stage;
  end

  // REPLY STAGE
  // One entry is enough, because the decoder sends at most one reply in the
  // time of a request. The ready is the stage's own register.
  assign decoder_reply_ready = !reply_valid;

  always_ff @(posedge clk) begin
    if (!south_reset_n[0]) begin
      reply_valid <= 1'b0;
    end else if (reply_valid) begin
      reply_valid <= !reply_ready;
    end else begin
      reply_valid <= decoder_reply_valid;
    end
  end

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (decoder_reply_valid && !reply_valid),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_first_mac <= decoder_first_mac;
    reply_second_mac <= decoder_second_mac;
    reply_opcode <= decoder_opcode;
    reply_tag <= decoder_tag;
    reply_address <= decoder_address;
    reply_data <= decoder_data;
    reply_status <= decoder_status;
  end

  // COUNTER READ STAGES
  // Address copies on their way to the banks in the south strip, and the
  // selected value on its way back to the decoder.
  always_ff @(posedge clk) begin
    read_lane_stage <= read_lane;
    read_counter_stage <= {LANES{read_counter}};
    read_result <= read_value;
  end

  // REPLY MERGE
  top_reply_merge u_reply_merge (
    .clk              (clk),
    .rst_n            (south_reset_n[0]),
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
  // leave reset, so egr_valid needs no port enable. Their ready is closed
  // while they are in reset, because a lane enters reset a cycle later and
  // still offers beats in the first two cycles of theirs.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_egress
    if (lane > 0) begin : g_data
      assign egress_valid[lane] = lane_egr_valid[lane];
      assign lane_egr_ready[lane] = egress_ready[lane];
      assign egress_data[lane] = lane_egr_data[lane];
      assign egress_keep[lane] = lane_egr_keep[lane];
      assign egress_last[lane] = lane_egr_last[lane];
    end

    top_egress_skid #(
      .WIDTH (EGRESS_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (south_reset_n[lane]),
      .open      (egress_open[lane]),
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
      .rst_n    (south_reset_n[lane]),
      .transfer (egr_valid[lane] && egr_ready[lane]),
      .keep     (egr_keep[KEEP_BITS*lane +: KEEP_BITS]),
      .last     (egr_last[lane]),
      .bytes    (egress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]),
      .packet   (egress_packet[lane])
    );
  end

  // COUNTERS
  top_counters u_counters (
    .clk            (clk),
    .rst_n          (south_reset_n),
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
    .read_lane      (read_lane_stage),
    .read_counter   (read_counter_stage),
    .read_value     (read_value)
  );

  // TUNNEL TABLE
  tunnel_table u_table (
    .clk          (clk),
    .rst_n        (table_reset_n),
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
    .rst_n          (lane_reset_n[0]),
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
    .cfg_wr_valid   (lane_wr_valid[0]),
    .cfg_wr_addr    (g_lane_wr[0].addr),
    .cfg_wr_data    (g_lane_wr[0].data),
    .cfg_hold       (cfg_hold[0]),
    .tbl_drained    (drained[0]),
    .evt_drop       (drop[0])
  );

  encap_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n[1]),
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
    .cfg_wr_valid   (lane_wr_valid[1]),
    .cfg_wr_addr    (g_lane_wr[1].addr),
    .cfg_wr_data    (g_lane_wr[1].data),
    .cfg_hold       (cfg_hold[1]),
    .tbl_drained    (drained[1]),
    .evt_drop       (drop[1])
  );

  encap_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n[2]),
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
    .cfg_wr_valid   (lane_wr_valid[2]),
    .cfg_wr_addr    (g_lane_wr[2].addr),
    .cfg_wr_data    (g_lane_wr[2].data),
    .cfg_hold       (cfg_hold[2]),
    .tbl_drained    (drained[2]),
    .evt_drop       (drop[2])
  );

  encap_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n[3]),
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
    .cfg_wr_valid   (lane_wr_valid[3]),
    .cfg_wr_addr    (g_lane_wr[3].addr),
    .cfg_wr_data    (g_lane_wr[3].data),
    .cfg_hold       (cfg_hold[3]),
    .tbl_drained    (drained[3]),
    .evt_drop       (drop[3])
  );

  // ASSERTIONS
  // No ready that faces a pin or a partition is high in a cycle in which the
  // logic behind it is in reset. A lane registers its reset once more, so
  // lane_reset_held stands for that register. The check waits until the
  // reset has been low for RESET_ARM cycles in a row, since the reset
  // registers start at any value. Only the check reads reset_history,
  // lane_reset_held and reset_seen.
  localparam int RESET_ARM = 4;
  logic [RESET_ARM-1:0] reset_history = '1;   // north_reset_n[0] of the last cycles, newest in bit 0
  logic [LANES-1:0]     lane_reset_held;
  logic                 reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[RESET_ARM-2:0], north_reset_n[0]};
    lane_reset_held <= lane_reset_n;
    if (reset_history == '0) begin
      reset_seen <= 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_seen && !north_reset_n[lane]) begin
        assert (!ing_ready[lane])
          else $error("ing_ready high while the ingress skid behind it is in reset");
      end
      if (reset_seen && !lane_reset_held[lane]) begin
        assert (!lane_ing_ready[lane])
          else $error("a lane's ingress ready high while the lane is in reset");
      end
      if (reset_seen && !south_reset_n[lane]) begin
        assert (!lane_egr_ready[lane])
          else $error("a lane's egress ready high while the egress skid behind it is in reset");
      end
    end
  end

endmodule

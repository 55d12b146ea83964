// Sizes, latencies and field layouts shared by every level.
package encap_pkg;

  // SIZING
  localparam int LANES = 4;

  // STREAMS
  localparam int DATA_BITS = 512;
  localparam int KEEP_BITS = DATA_BITS / 8;
  localparam int META_BITS = 64;

  // METADATA
  localparam int META_INDEX_LSB = 0;
  localparam int META_LEN_LSB = 10;
  localparam int META_POP_LSB = 24;
  localparam int INDEX_BITS = 10;
  localparam int LEN_BITS = 14;
  localparam int POP_BITS = 7;
  localparam int MAX_HEADER_BYTES = 96;

  // ACTION
  localparam int ACTION_BITS = 120;
  localparam int WORD_BITS = 128;
  localparam int ACT_TEMPLATE_LSB = 0;
  localparam int ACT_PUSH_LSB = 8;
  localparam int ACT_KIND_LSB = 15;
  localparam int ACT_L3_LSB = 18;
  localparam int ACT_L4_LSB = 25;
  localparam int ACT_VNI_LSB = 32;
  localparam int ACT_KEY_LSB = 56;
  localparam int ACT_FLAGS_LSB = 96;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_VXLAN = 3'd1;
  localparam logic [2:0] KIND_GRE = 3'd2;
  localparam logic [2:0] KIND_MPLS_UDP = 3'd3;
  localparam logic [2:0] KIND_MPLS_GRE = 3'd4;
  localparam logic [2:0] KIND_MPLS_ETH = 3'd5;

  localparam int FLAG_IPV6 = 0;
  localparam int FLAG_L3 = 1;
  localparam int FLAG_LABEL1 = 2;

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // TABLE
  localparam int TABLE_ENTRIES = 1024;
  localparam int TABLE_BANKS = 4;
  localparam int TABLE_RTT = 5;         // lane request register to lane response register

  // TEMPLATES
  localparam int TEMPLATES = 256;
  localparam int TEMPLATE_WORDS = 6;
  localparam int TEMPLATE_ADDR_BITS = 11;

  // LATENCY AND DEPTHS
  localparam int LANE_LATENCY_LIMIT = 19;
  localparam int RSP_CREDITS = TABLE_RTT + 3;

  // LANE PIPELINE
  // Stages count from the lane's ingress register (stage 0) to its egress register.
  localparam int LANE_REQUEST_STAGE = 1;                                // table request register
  localparam int LANE_RESPONSE_STAGE = LANE_REQUEST_STAGE + TABLE_RTT;  // response register and template read
  localparam int LANE_ROW_STAGE = LANE_RESPONSE_STAGE + 2;              // SRAM output, then template row
  localparam int LANE_HEADER_STAGE = LANE_ROW_STAGE + 3;                // patched row, checksum window, checksum sums
  localparam int LANE_LATENCY = LANE_HEADER_STAGE + 3;                  // merge rotate, merge combine, egress register
  localparam int LANE_POP_BEATS = (MAX_HEADER_BYTES + KEEP_BITS - 1) / KEEP_BITS;
  // The body credit keeps the merge busy from a refused beat until the next
  // header arrives, also behind a packet whose pop leaves it up to
  // LANE_POP_BEATS fewer egress beats than ingress beats.
  localparam int LANE_BODY_DEPTH = LANE_HEADER_STAGE + 1 + LANE_POP_BEATS;
  localparam int LANE_HEADER_SLOTS = 5;                                 // row, patched row, window, 2-entry header skid
  localparam int LANE_INFO_BITS = 18;                                   // body length, early drop, empty body
  localparam int LANE_HASH_BITS = 14;                                   // flow hash bits in the UDP source port
  localparam int LANE_BEAT_BITS = DATA_BITS + KEEP_BITS + 1;            // data, keep and last of one beat

  // CONFIGURATION
  localparam logic [15:0] CFG_ETHERTYPE = 16'h88B5;
  localparam int CFG_WRITE_SPACING = 8;
  localparam int COUNTER_BITS = 48;

  // SCAN
  localparam int LANE_SCAN_CHAINS = 93;        // 19,095 flops at the first synthesis, times 1.45, over 300
  localparam int TABLE_SCAN_CHAINS = 6;        // 1,205 flops
  localparam int TOP_SCAN_CHAINS = 60;         // 12,395 flops
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TABLE_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

endpackage

`timescale 1ns/1ps

module four_state_tb;

  import encap_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 24;
  localparam int REPLY_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int TEMPLATE = 3;
  localparam int ENTRY = 7;
  localparam int FAIL_LIMIT = 20;

  // PORTS

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in = '0;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic [LANES-1:0]              ing_valid = '0;
  logic [LANES-1:0]              ing_ready;
  logic [DATA_BITS*LANES-1:0]    ing_data = '0;
  logic [KEEP_BITS*LANES-1:0]    ing_keep = '0;
  logic [LANES-1:0]              ing_last = '0;
  logic [META_BITS*LANES-1:0]    ing_meta = '0;
  logic [LANES-1:0]              egr_valid;
  logic [LANES-1:0]              egr_ready = '1;
  logic [DATA_BITS*LANES-1:0]    egr_data;
  logic [KEEP_BITS*LANES-1:0]    egr_keep;
  logic [LANES-1:0]              egr_last;

  capstan_encap dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_data  (ing_data),
    .ing_keep  (ing_keep),
    .ing_last  (ing_last),
    .ing_meta  (ing_meta),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .egr_data  (egr_data),
    .egr_keep  (egr_keep),
    .egr_last  (egr_last)
  );

  always #0.37 clk = !clk;

  // BENCH STATE

  typedef struct {
    logic [DATA_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    logic                 last;
    logic [META_BITS-1:0] meta;
  } beat_t;

  beat_t queue [LANES][$];
  int    edge_count = 0;
  int    reset_release = 0;               // edge B, the first to sample rst_n high
  bit    offering = 1'b0;
  bit    toggle_ready = 1'b0;
  int    egress_beats [LANES] = '{default: 0};
  int    egress_packets [LANES] = '{default: 0};
  int    drops [LANES] = '{default: 0};
  int    failures = 0;
  bit    reported [string];

  // PACKET BUILDERS

  function automatic beat_t config_beat(logic [7:0] opcode, logic [7:0] tag, logic [15:0] address,
                                        logic [127:0] word);
    beat_t beat;
    logic [7:0] bytes [64];
    foreach (bytes[i]) begin
      bytes[i] = 8'h00;
    end
    for (int i = 0; i < 6; i++) begin
      bytes[i] = 8'h02 + i;
      bytes[6 + i] = 8'h40 + i;
    end
    bytes[12] = CFG_ETHERTYPE[15:8];
    bytes[13] = CFG_ETHERTYPE[7:0];
    bytes[14] = opcode;
    bytes[15] = tag;
    bytes[16] = address[15:8];
    bytes[17] = address[7:0];
    for (int i = 0; i < 16; i++) begin
      bytes[18 + i] = word[127 - 8*i -: 8];
    end
    foreach (bytes[i]) begin
      beat.data[8*i +: 8] = bytes[i];
    end
    beat.keep = '1;
    beat.last = 1'b1;
    beat.meta = '0;
    return beat;
  endfunction

  function automatic void add_config(logic [7:0] opcode, logic [15:0] address, logic [127:0] word);
    queue[0].push_back(config_beat(opcode, 8'(queue[0].size()), address, word));
  endfunction

  function automatic void add_packet(int lane, int index, int length, int pop);
    int beats = (length + 63) / 64;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      int marked = (b == beats - 1) ? length - 64*b : 64;
      for (int i = 0; i < 64; i++) begin
        beat.data[8*i +: 8] = 8'(64*b + i + 17*lane);
      end
      beat.keep = '0;
      for (int i = 0; i < marked; i++) begin
        beat.keep[i] = 1'b1;
      end
      beat.last = (b == beats - 1);
      beat.meta = '0;
      beat.meta[META_INDEX_LSB +: INDEX_BITS] = INDEX_BITS'(index);
      beat.meta[META_LEN_LSB +: LEN_BITS] = LEN_BITS'(length);
      beat.meta[META_POP_LSB +: POP_BITS] = POP_BITS'(pop);
      queue[lane].push_back(beat);
    end
  endfunction

  function automatic logic [119:0] action(int template, int push, int kind, int l3, int l4, int vni, int flags);
    logic [119:0] word = '0;
    word[ACT_TEMPLATE_LSB +: 8] = 8'(template);
    word[ACT_PUSH_LSB +: 7] = 7'(push);
    word[ACT_KIND_LSB +: 3] = 3'(kind);
    word[ACT_L3_LSB +: 7] = 7'(l3);
    word[ACT_L4_LSB +: 7] = 7'(l4);
    word[ACT_VNI_LSB +: 24] = 24'(vni);
    word[ACT_FLAGS_LSB +: 24] = 24'(flags);
    return word;
  endfunction

  // INGRESS AND EGRESS
  // Inputs change with nonblocking assignments at the edge, so the design
  // samples the values of the cycle before.

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ing_valid[lane] === 1'b1 && ing_ready[lane] === 1'b1) begin
        void'(queue[lane].pop_front());
      end
      if (offering && queue[lane].size() > 0) begin
        ing_valid[lane] <= 1'b1;
        ing_data[DATA_BITS*lane +: DATA_BITS] <= queue[lane][0].data;
        ing_keep[KEEP_BITS*lane +: KEEP_BITS] <= queue[lane][0].keep;
        ing_last[lane] <= queue[lane][0].last;
        ing_meta[META_BITS*lane +: META_BITS] <= queue[lane][0].meta;
      end else begin
        ing_valid[lane] <= 1'b0;
      end
      if (egr_valid[lane] === 1'b1 && egr_ready[lane] === 1'b1) begin
        egress_beats[lane]++;
        if (egr_last[lane] === 1'b1) begin
          egress_packets[lane]++;
        end
      end
    end
    egr_ready[2] <= toggle_ready ? !egr_ready[2] : 1'b1;
    drops[0] += (dut.u_lane0.evt_drop === 1'b1);
    drops[1] += (dut.u_lane1.evt_drop === 1'b1);
    drops[2] += (dut.u_lane2.evt_drop === 1'b1);
    drops[3] += (dut.u_lane3.evt_drop === 1'b1);
  end

  // UNKNOWN CHECKS
  // Sampled in mid-cycle. The ports must be known from the start of the
  // specification's reset window (ing_ready in cycle A + 1, egr_valid in
  // A + 2, with A edge 1), the partition pins once reset is over.

  function automatic void fail(string name, logic [LANES-1:0] value, int width);
    string bits = $sformatf("%b", value);
    failures++;
    if (!reported.exists(name) && reported.num() < FAIL_LIMIT) begin
      reported[name] = 1'b1;
      $display("FAIL four-state: %s is %s at edge %0d (rst_n released at edge %0d)",
               name, bits.substr(LANES - width, LANES - 1), edge_count, reset_release);
    end
  endfunction

  function automatic void check(string name, logic [LANES-1:0] value, int width = 1);
    if ($isunknown(value)) begin
      fail(name, value, width);
    end
  endfunction

  always @(negedge clk) begin
    if (edge_count >= 2) begin
      check("ing_ready", ing_ready, LANES);
    end
    if (edge_count >= 3) begin
      check("egr_valid", egr_valid, LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        if (egr_valid[lane] === 1'b1 && $isunknown(egr_last[lane])) begin
          fail($sformatf("egr_last[%0d]", lane), LANES'(egr_last[lane]), 1);
        end
      end
    end
    if (reset_release > 0 && edge_count >= reset_release) begin
      check("u_lane0.tbl_req_valid", LANES'(dut.u_lane0.tbl_req_valid));
      check("u_lane1.tbl_req_valid", LANES'(dut.u_lane1.tbl_req_valid));
      check("u_lane2.tbl_req_valid", LANES'(dut.u_lane2.tbl_req_valid));
      check("u_lane3.tbl_req_valid", LANES'(dut.u_lane3.tbl_req_valid));
      check("u_lane0.cfg_hold", LANES'(dut.u_lane0.cfg_hold));
      check("u_lane0.evt_drop", LANES'(dut.u_lane0.evt_drop));
      check("u_lane1.evt_drop", LANES'(dut.u_lane1.evt_drop));
      check("u_lane2.evt_drop", LANES'(dut.u_lane2.evt_drop));
      check("u_lane3.evt_drop", LANES'(dut.u_lane3.evt_drop));
      check("u_lane0.tbl_drained", LANES'(dut.u_lane0.tbl_drained));
      check("u_lane1.tbl_drained", LANES'(dut.u_lane1.tbl_drained));
      check("u_lane2.tbl_drained", LANES'(dut.u_lane2.tbl_drained));
      check("u_lane3.tbl_drained", LANES'(dut.u_lane3.tbl_drained));
      check("u_table.rsp_valid", dut.u_table.rsp_valid, LANES);
    end
  end

  // SEQUENCE

  task automatic wait_for(string what, int limit, ref int counts [LANES], input int expected [LANES]);
    int cycles = 0;
    while (counts != expected && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (counts != expected) begin
      failures++;
      $display("FAIL four-state: %s: %0d %0d %0d %0d seen, %0d %0d %0d %0d expected, after %0d cycles", what,
               counts[0], counts[1], counts[2], counts[3], expected[0], expected[1], expected[2], expected[3], cycles);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    reset_release = edge_count + 1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Template 3 and entry 7, then a counter read and a bad opcode.
    for (int word = 0; word < TEMPLATE_WORDS; word++) begin
      automatic logic [127:0] row = '0;
      for (int i = 0; i < 16; i++) begin
        row[127 - 8*i -: 8] = 8'(16*word + i + 8'h30);
      end
      add_config(8'd2, 16'(TEMPLATE*8 + word), row);
    end
    add_config(8'd1, 16'(ENTRY), {8'h00, action(TEMPLATE, 34, KIND_VXLAN, 14, 34, 'h123456, 2)});
    add_config(8'd3, 16'd0, '0);
    add_config(8'd9, 16'd0, '0);
    offering = 1'b1;
    wait_for("replies", REPLY_CYCLES, egress_packets, '{9, 0, 0, 0});

    // Forwarded packets on every lane, an early drop on lane 1 and one-beat
    // packets back to back on lane 3, with egr_ready toggling on lane 2.
    for (int lane = 0; lane < LANES; lane++) begin
      add_packet(lane, ENTRY, 144, 14);
    end
    add_packet(1, ENTRY, 20, 40);
    add_packet(1, ENTRY, 100, 0);
    add_packet(3, ENTRY, 60, 0);
    add_packet(3, ENTRY, 60, 0);
    toggle_ready = 1'b1;
    wait_for("egress packets", DRAIN_CYCLES, egress_packets, '{10, 2, 1, 3});
    wait_for("drops", 20, drops, '{0, 1, 0, 0});
    repeat (IDLE_CYCLES) @(posedge clk);

    if (failures > 0) begin
      $display("FAIL four-state: %0d unknown or missing values, the first of each signal shown", failures);
      $fatal(1, "four-state check failed");
    end
    $display("PASS four-state: control outputs known through %0d cycles, egress beats %0d %0d %0d %0d",
             edge_count, egress_beats[0], egress_beats[1], egress_beats[2], egress_beats[3]);
    $finish;
  end

endmodule

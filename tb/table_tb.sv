`timescale 1ns/1ps

module table_tb;

  import encap_pkg::*;
  import bench_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int START_CYCLES = 4;
  localparam int RESPONSE_CYCLES = 4;
  localparam int MAX_CYCLES = 40000;

  // PORTS

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic [TABLE_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [TABLE_SCAN_CHAINS-1:0]  scan_out;
  logic [LANES-1:0]              req_valid = '0;
  logic [INDEX_BITS*LANES-1:0]   req_index = '0;
  logic [LANES-1:0]              rsp_valid;
  logic [ACTION_BITS*LANES-1:0]  rsp_action;
  logic [2*LANES-1:0]            rsp_status;
  logic                          cfg_wr_valid = 1'b0;
  logic                          cfg_wr_raw = 1'b0;
  logic [INDEX_BITS-1:0]         cfg_wr_index = '0;
  logic [WORD_BITS-1:0]          cfg_wr_word = '0;

  tunnel_table dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_index    (req_index),
    .rsp_valid    (rsp_valid),
    .rsp_action   (rsp_action),
    .rsp_status   (rsp_status),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_raw   (cfg_wr_raw),
    .cfg_wr_index (cfg_wr_index),
    .cfg_wr_word  (cfg_wr_word)
  );

  // BENCH STATE

  typedef struct {
    int index;
    bit raw;
    logic [WORD_BITS-1:0] word;
  } write_t;

  typedef struct {
    longint due;
    int index;
    bit cut;
    logic [ACTION_BITS-1:0] action;
    logic [1:0] status;
  } response_t;

  real period_ns;
  int seed;
  longint cycle = 0;
  longint reset_a = 0;
  longint reset_b = 0;
  bit rst_previous = 1'b1;
  bit failed = 1'b0;

  logic [WORD_BITS-1:0] stored[TABLE_ENTRIES];
  bit written[TABLE_ENTRIES];
  write_t writes[$];
  int lookups[LANES][$];
  response_t expected[LANES][$];
  int busy_percent = 70;
  int write_percent = 30;

  int responses_checked = 0;
  int writes_done = 0;
  int status_seen[3] = '{0, 0, 0};

  // After a write cut by a reset the entry may hold either word, but every
  // lane must read the same one.
  int cut_step = -1;
  int cut_lead;
  int cut_index = -1;
  bit cut_raw;
  logic [WORD_BITS-1:0] cut_port_word;
  logic [WORD_BITS-1:0] cut_words[2];
  int cut_kept;
  int cuts_landed = 0;
  int cuts_lost = 0;

  // HELPERS

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR table cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void plant(int index, bit raw, logic [WORD_BITS-1:0] word);
    write_t write;
    write.index = index;
    write.raw = raw;
    write.word = word;
    writes.push_back(write);
  endfunction

  function automatic logic [WORD_BITS-1:0] with_errors(logic [WORD_BITS-1:0] word, int count);
    logic [WORD_BITS-1:0] flips;
    int position;
    flips = '0;
    while ($countones(flips) < count) begin
      position = random_range(0, WORD_BITS - 1);
      flips[position] = 1'b1;
    end
    return word ^ flips;
  endfunction

  // MONITOR AND DRIVER
  // Inputs change and outputs are read at the falling edge, so a request
  // driven there is sampled at the next rising edge and its response is read
  // RESPONSE_CYCLES falling edges later.

  function automatic void check_outputs();
    response_t response;
    logic [ACTION_BITS-1:0] action;
    logic [1:0] status;

    for (int lane = 0; lane < LANES; lane++) begin
      action = rsp_action[ACTION_BITS*lane +: ACTION_BITS];
      status = rsp_status[2*lane +: 2];
      if (cycle >= reset_a && (reset_b == 0 || cycle <= reset_b + 3)) begin
        if (cycle >= reset_a + 3 && rsp_valid[lane]) begin
          fail($sformatf("lane %0d rsp_valid high in reset (A %0d, B %0d)", lane, reset_a, reset_b));
        end
        continue;
      end
      if (expected[lane].size() > 0 && expected[lane][0].due < cycle) begin
        fail($sformatf("lane %0d lost the response to entry %0d", lane, expected[lane][0].index));
      end
      if (expected[lane].size() > 0 && expected[lane][0].due == cycle) begin
        response = expected[lane].pop_front();
        if (!rsp_valid[lane]) begin
          fail($sformatf("lane %0d no response to entry %0d", lane, response.index));
        end
        if (response.cut) begin
          check_cut(lane, action, status);
        end else if (status != response.status || action != response.action) begin
          fail($sformatf("lane %0d entry %0d word %032x: status %0d action %030x, expected status %0d action %030x",
                         lane, response.index, stored[response.index], status, action, response.status,
                         response.action));
        end
        responses_checked++;
        status_seen[response.status]++;
      end else if (rsp_valid[lane]) begin
        fail($sformatf("lane %0d response with no request", lane));
      end
    end
  endfunction

  function automatic void check_cut(int lane, logic [ACTION_BITS-1:0] action, logic [1:0] status);
    logic [ACTION_BITS-1:0] expected_action;
    int expected_status;
    int kept;
    kept = -1;
    for (int k = 0; k < 2; k++) begin
      encap_model_pkg::secded_decode(cut_words[k], expected_status, expected_action);
      if (status == 2'(expected_status) && action == expected_action) begin
        kept = k;
      end
    end
    if (kept < 0) begin
      fail($sformatf("lane %0d entry %0d after a write cut by reset: status %0d action %030x, neither the old nor the new word",
                     lane, cut_index, status, action));
    end else if (cut_kept >= 0 && kept != cut_kept) begin
      fail($sformatf("lane %0d entry %0d after a write cut by reset: the %s word, where another lane read the %s word",
                     lane, cut_index, kept ? "new" : "old", cut_kept ? "new" : "old"));
    end
    cut_kept = kept;
  endfunction

  function automatic void expect_lookup(int lane, int index);
    response_t response;
    int status;
    encap_model_pkg::secded_decode(stored[index], status, response.action);
    response.status = 2'(status);
    response.index = index;
    response.cut = index == cut_index;
    response.due = cycle + RESPONSE_CYCLES;
    expected[lane].push_back(response);
  endfunction

  // A write takes the cycle after cfg_wr_valid, in which no lane looks up and
  // the write word is still held.
  bit write_slot;

  function automatic void drive();
    bit lookups_left;
    write_t write;

    req_valid <= '0;
    cfg_wr_valid <= 1'b0;
    if (write_slot) begin
      write_slot = 1'b0;
      return;
    end

    // cut write, with rst_n falling cut_lead cycles after cfg_wr_valid
    if (cut_step >= 0) begin
      cfg_wr_valid <= cut_step == 0;
      cfg_wr_raw <= cut_raw;
      cfg_wr_index <= INDEX_BITS'(cut_index);
      cfg_wr_word <= cut_port_word;
      if (cut_step == cut_lead) begin
        rst_n <= 1'b0;
      end
      cut_step = cut_step < cut_lead || cut_step < 1 ? cut_step + 1 : -1;
      return;
    end

    cfg_wr_raw <= 1'($urandom);
    cfg_wr_index <= INDEX_BITS'($urandom);
    cfg_wr_word <= random_word();
    for (int lane = 0; lane < LANES; lane++) begin
      req_index[INDEX_BITS*lane +: INDEX_BITS] <= INDEX_BITS'($urandom);
    end
    if (reset_b == 0 || cycle < reset_b + START_CYCLES) begin
      return;
    end

    lookups_left = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lookups_left |= lookups[lane].size() > 0;
    end
    if (writes.size() > 0 && (!lookups_left || chance(write_percent))) begin
      write = writes.pop_front();
      cfg_wr_valid <= 1'b1;
      cfg_wr_raw <= write.raw;
      cfg_wr_index <= INDEX_BITS'(write.index);
      cfg_wr_word <= write.word;
      stored[write.index] = write.raw ? write.word : encap_model_pkg::secded_encode(write.word[ACTION_BITS-1:0]);
      written[write.index] = 1'b1;
      writes_done++;
      write_slot = 1'b1;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookups[lane].size() > 0 && chance(busy_percent)) begin
        req_valid[lane] <= 1'b1;
        req_index[INDEX_BITS*lane +: INDEX_BITS] <= INDEX_BITS'(lookups[lane][0]);
        expect_lookup(lane, lookups[lane].pop_front());
      end
    end
  endfunction

  // A and B are the first edges that sample rst_n low and high again.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && rst_previous) begin
      reset_a = cycle;
      reset_b = 0;
      writes.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lookups[lane].delete();
        expected[lane].delete();
      end
    end
    if (rst_n && !rst_previous) begin
      reset_b = cycle;
    end
    rst_previous = rst_n;
  end

  always @(negedge clk) begin
    check_outputs();
    drive();
  end

  // SEQUENCER HELPERS

  task automatic wait_idle();
    bit busy;
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      busy = writes.size() > 0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= lookups[lane].size() > 0 || expected[lane].size() > 0;
      end
      guard++;
      if (guard > MAX_CYCLES) begin
        fail("lookups and writes did not drain");
      end
    end while (busy);
  endtask

  // every written entry once on every lane, each lane in its own order
  function automatic void read_all();
    int order[$];
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      if (written[index]) begin
        order.push_back(index);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      order.shuffle();
      foreach (order[i]) begin
        lookups[lane].push_back(order[i]);
      end
    end
  endfunction

  task automatic reset_pulse(int length);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    repeat (START_CYCLES + 1) @(negedge clk);
  endtask

  // write sampled lead edges before A, then its entry read on every lane
  task automatic cut_write(int lead);
    repeat (2) @(negedge clk);
    cut_index = random_range(0, TABLE_ENTRIES - 1);
    cut_raw = 1'($urandom);
    cut_port_word = random_word();
    cut_words[0] = stored[cut_index];
    cut_words[1] = cut_raw ? cut_port_word : encap_model_pkg::secded_encode(cut_port_word[ACTION_BITS-1:0]);
    if (cut_words[1] == cut_words[0]) begin
      cut_port_word = ~cut_port_word;
      cut_words[1] = ~cut_words[1];
    end
    cut_kept = -1;
    cut_lead = lead;
    cut_step = 0;
    wait (cut_step < 0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (START_CYCLES + 1) @(negedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      lookups[lane].push_back(cut_index);
      lookups[lane].push_back(cut_index);
    end
    wait_idle();
    stored[cut_index] = cut_words[cut_kept];
    written[cut_index] = 1'b1;
    cut_index = -1;
    if (cut_kept == 1) begin
      cuts_landed++;
    end else begin
      cuts_lost++;
    end
  endtask

  // TEST

  task automatic run_test();
    logic [WORD_BITS-1:0] word;
    int index;

    // encoded and clean raw words everywhere, then single errors at every
    // word bit in every bank, and double and triple errors
    for (index = 0; index < TABLE_ENTRIES; index++) begin
      if (chance(50)) begin
        plant(index, 1'b0, random_word());
      end else begin
        plant(index, 1'b1, encap_model_pkg::secded_encode(ACTION_BITS'(random_word())));
      end
    end
    wait_idle();
    // Row b of every bank holds the single error at bit b, and the other
    // errors go to rows 128 to 255, so that no later write hides one.
    for (int b = 0; b < WORD_BITS; b++) begin
      for (int bank = 0; bank < TABLE_BANKS; bank++) begin
        word = encap_model_pkg::secded_encode(ACTION_BITS'(random_word()));
        word[b] = ~word[b];
        plant(256 * bank + b, 1'b1, word);
      end
    end
    for (int i = 0; i < 128; i++) begin
      index = 256 * random_range(0, TABLE_BANKS - 1) + random_range(128, 255);
      plant(index, 1'b1, with_errors(encap_model_pkg::secded_encode(ACTION_BITS'(random_word())), 2 + i % 2));
    end
    for (int i = 0; i < 32; i++) begin
      plant(256 * random_range(0, TABLE_BANKS - 1) + random_range(128, 255), 1'b1, random_word());
    end
    wait_idle();
    read_all();
    wait_idle();

    // writes between lookups on every lane, to entries that the lookups use
    busy_percent = 90;
    write_percent = 20;
    for (int i = 0; i < 600; i++) begin
      index = random_range(0, 63) + 256 * random_range(0, 3);
      for (int lane = 0; lane < LANES; lane++) begin
        lookups[lane].push_back(random_range(0, 63) + 256 * random_range(0, 3));
      end
      if (i % 3 == 0) begin
        plant(index, 1'b1, with_errors(encap_model_pkg::secded_encode(ACTION_BITS'(random_word())), i % 4));
      end else begin
        plant(index, 1'b0, random_word());
      end
    end
    wait_idle();

    // resets that cut a write at each distance from A
    for (int lead = 0; lead < 3; lead++) begin
      cut_write(lead);
    end

    // a reset with a lookup in flight on every lane; the table keeps its words
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 8; i++) begin
        lookups[lane].push_back(random_range(0, TABLE_ENTRIES - 1));
      end
    end
    busy_percent = 100;
    repeat (3) @(negedge clk);
    reset_pulse(RESET_CYCLES);
    busy_percent = 70;
    read_all();
    wait_idle();
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR no +period_ns");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      written[index] = 1'b0;
    end

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(real'(MAX_CYCLES) * period_ns);
        fail($sformatf("watchdog after %0d cycles", MAX_CYCLES));
      end
    join_none

    @(negedge clk);
    reset_pulse(RESET_CYCLES);
    run_test();

    $display("table: %0d responses checked (%0d clean, %0d corrected, %0d uncorrectable), %0d writes",
             responses_checked, status_seen[0], status_seen[1], status_seen[2], writes_done);
    $display("table: writes cut by reset, %0d landed and %0d lost", cuts_landed, cuts_lost);
    $display("%0d cycles", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

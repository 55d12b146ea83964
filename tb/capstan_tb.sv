`timescale 1ns/1ps

module capstan_tb;

  import encap_model_pkg::*;
  import bench_pkg::*;

  localparam int SCAN_CHAINS = encap_pkg::SCAN_CHAINS;
  localparam int LATENCY_LIMIT = 22;
  localparam int RESET_CYCLES = 32;
  localparam int HISTORY = 64;
  localparam int WINDOW_CYCLES = 32;
  localparam int SETTLE_CYCLES = 64;
  localparam int STUCK_CYCLES = 20000;

  // Counter read checks
  localparam int READ_EXACT = 0;
  localparam int READ_VALUE = 1;
  localparam int READ_WINDOW = 2;
  localparam int READ_ANY = 3;
  localparam int READ_BIT = 4;

  // egr_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // Traffic styles
  localparam int STYLE_WORKLOAD = 0;
  localparam int STYLE_RANDOM = 1;
  localparam int STYLE_GAPS = 2;
  localparam int STYLE_ONE_BEAT = 3;
  localparam int STYLE_MATCHED = 4;
  localparam int STYLE_LONG = 5;

  // PORTS

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic [LANES-1:0]        ing_valid = '0;
  logic [LANES-1:0]        ing_ready;
  logic [512*LANES-1:0]    ing_data = '0;
  logic [64*LANES-1:0]     ing_keep = '0;
  logic [LANES-1:0]        ing_last = '0;
  logic [64*LANES-1:0]     ing_meta = '0;
  logic [LANES-1:0]        egr_valid;
  logic [LANES-1:0]        egr_ready = '0;
  logic [512*LANES-1:0]    egr_data;
  logic [64*LANES-1:0]     egr_keep;
  logic [LANES-1:0]        egr_last;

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

  // BENCH OBJECTS

  class tx_packet;
    int id;
    int lane;
    byte_t bytes[];
    byte_t tail[];            // bytes driven past the end, under keep low
    logic [63:0] meta;
    int gap[];                // idle cycles before each beat
    int after_replies;        // offered once this many replies have left
    bit is_request;
    int read_mode;
    logic [47:0] read_value;
    bit replied;
    logic [47:0] read_result;

    function int beats();
      return (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  class data_expect;
    int id;
    int lane;
    int index;
    int length;
    int pop;
    byte_t packet[];
    outcome candidates[$];
    longint accept_edge;
    longint beat_edge[3];
    longint last_edge;        // last ingress beat
    bit started;
    bit found_empty;          // no data packet of its lane in flight at acceptance
    bit offered_gapless;      // first beats offered back to back
  endclass

  class reply_expect;
    config_reply reply;
    tx_packet request;
    int read_mode;
    logic [47:0] value;
    bit has_alternative;
    logic [47:0] alternative;
    logic [47:0] low;
    int write_seq;
  endclass

  class table_write;
    int seq;
    int index;
    logic [127:0] word;
  endclass

  class lane_state;
    // ingress driver
    tx_packet queue[$];
    tx_packet current;
    int beat;
    int gap_left;
    bit offering;
    byte_t offer_bytes[BEAT_BYTES];
    logic [511:0] offer_data;
    logic [63:0] offer_keep;
    logic offer_last;
    logic [63:0] offer_meta;
    data_expect receiving;
    // egress monitor
    data_expect expected[$];
    data_expect active;
    int out_beat;
    longint prev_end;
    data_expect previous;
    longint previous_end;
    int replies_after;        // replies sent since the previous data packet
    longint last_ready_low;
    int min_version[int];
    bit held;
    logic [511:0] held_data;
    logic [63:0] held_keep;
    logic held_last;
    // egr_ready pattern
    int ready_mode;
    int ready_low_percent;
    int burst_left;
    bit burst_level;
    // statistics
    longint beats_in;
    longint beats_out;
    longint out_edges[$];
    longint rate_mark;        // beats out when the rate watch started
  endclass

  // BENCH STATE

  real period_ns;
  real half_period_ns;
  string test_name;
  int seed;
  int max_cycles;
  longint edge_count = 0;
  bit rst_previous = 1'b1;
  longint reset_a = 0;
  longint reset_b = 0;
  int reset_length = RESET_CYCLES;
  int reset_request = 0;
  bit strict_ingress = 1'b0;      // a data packet that found lane 0 empty is never held inside itself
  bit offer_in_reset = 1'b0;      // beats offered and egr_ready as set on every lane during a reset

  encap_model model;
  lane_state lanes[LANES];
  table_write pending_writes[$];
  reply_expect replies[$];
  int table_version[TABLE_ENTRIES];
  bit entry_known[TABLE_ENTRIES];
  bit template_known[TEMPLATES];
  int write_seq = 0;
  int next_id = 0;
  int next_tag = 0;
  int config_enqueued = 0;
  int replies_seen = 0;
  int config_convention = -1;     // counter 7 read: 0 counts the request itself, 1 does not
  int writes_waiting = 0;         // table and template writes without a reply
  longint last_write_edge = 0;
  logic [47:0] history[HISTORY][LANES][4];

  bit traffic_on[LANES];
  int traffic_style[LANES];
  int entry_pool[$];
  action_t entry_action[TABLE_ENTRIES];
  int gap_percent = 0;
  int gap_max = 0;
  int fixed_length = 144;
  int fixed_pop = 0;
  bit rate_watch = 1'b0;

  // statistics
  int max_empty_latency = 0;
  int empty_packets = 0;
  int latency_checked = 0;
  int data_checked = 0;
  int drops_seen = 0;
  int replies_checked = 0;
  bit failed = 1'b0;

  // sampled in the middle of each cycle
  logic [LANES-1:0]     s_ing_valid;
  logic [LANES-1:0]     s_ing_ready;
  logic [LANES-1:0]     s_egr_valid;
  logic [LANES-1:0]     s_egr_ready;
  logic [512*LANES-1:0] s_egr_data;
  logic [64*LANES-1:0]  s_egr_keep;
  logic [LANES-1:0]     s_egr_last;

  // FAILURE AND HELPERS

  // The first failure ends the run. $finish takes effect at the end of the
  // time step, so later calls in the same step print nothing.
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %s edge %0d: %s", test_name, edge_count, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic longint max_long(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic logic [63:0] keep_of(int count);
    return count >= BEAT_BYTES ? '1 : (64'd1 << count) - 64'd1;
  endfunction

  function automatic string hex_bytes(byte_t data[], int first, int count);
    string text = "";
    for (int i = first; i < first + count && i < data.size(); i++) begin
      text = {text, $sformatf("%02x", data[i])};
    end
    return text;
  endfunction

  function automatic string describe_action(action_t action);
    return $sformatf("template %0d push %0d kind %0d l3 %0d l4 %0d vni %06x key %010x flags %06x",
                     action.template_index, action.push, action.kind, action.l3, action.l4,
                     action.vni, action.key, action.flags);
  endfunction

  // INGRESS MONITOR

  function automatic void add_candidate(data_expect record, logic [127:0] word, int version);
    outcome result;
    result = model.process(record.packet, record.pop, word);
    result.version = version;
    record.candidates.push_back(result);
  endfunction

  // Table writes race with packets in flight. A packet accepted before the
  // reply to a write may use the old or the new entry, so it gets one
  // candidate outcome for the committed entry and one for each write still
  // waiting for its reply. A write accepted later adds its candidate to every
  // packet that has not started to leave. Templates are only rewritten while
  // no entry points at them and counter 9 has read 1 on every lane since.
  function automatic void accept_data(int lane_index, tx_packet packet);
    data_expect record;
    record = new();
    record.id = packet.id;
    record.lane = lane_index;
    record.index = int'(packet.meta[9:0]);
    record.length = int'(packet.meta[23:10]);
    record.pop = int'(packet.meta[30:24]);
    record.packet = packet.bytes;
    record.accept_edge = edge_count;
    for (int i = 0; i < 3; i++) begin
      record.beat_edge[i] = -1;
    end
    record.found_empty = lanes[lane_index].expected.size() == 0 && lanes[lane_index].active == null;
    record.offered_gapless = 1'b1;
    for (int i = 1; i < min_int(3, packet.beats()); i++) begin
      if (packet.gap[i] != 0) begin
        record.offered_gapless = 1'b0;
      end
    end
    if (packet.is_request) begin
      fail($sformatf("request %0d on lane %0d was taken as a data packet", packet.id, lane_index));
    end
    if (record.length != packet.bytes.size()) begin
      fail($sformatf("bench sent packet %0d with length %0d in its metadata and %0d bytes",
                     packet.id, record.length, packet.bytes.size()));
    end
    if (!entry_known[record.index]) begin
      fail($sformatf("bench sent packet %0d to entry %0d, whose content is not known",
                     packet.id, record.index));
    end
    add_candidate(record, model.table_word[record.index], table_version[record.index]);
    foreach (pending_writes[i]) begin
      if (pending_writes[i].index == record.index) begin
        add_candidate(record, pending_writes[i].word, pending_writes[i].seq);
      end
    end
    foreach (record.candidates[i]) begin
      if (drops_before_lookup(record.length, record.pop) && record.candidates[i].status != STATUS_CLEAN) begin
        fail($sformatf("bench sent packet %0d with pop %0d to entry %0d that is not clean",
                       packet.id, record.pop, record.index));
      end
      if (!record.candidates[i].drop && !template_known[record.candidates[i].action.template_index]) begin
        fail($sformatf("bench sent packet %0d through template %0d, whose content is not known",
                       packet.id, record.candidates[i].action.template_index));
      end
    end
    lanes[lane_index].expected.push_back(record);
    lanes[lane_index].receiving = record;
  endfunction

  function automatic void accept_config(tx_packet packet, byte_t beat[BEAT_BYTES], int marked);
    reply_expect record;
    config_reply reply;
    table_write write;

    reply = decode_request(beat, marked);
    record = new();
    record.reply = reply;
    record.request = packet;
    record.read_mode = packet.read_mode;
    model.count(0, CNT_CONFIG, 1);
    if (!packet.is_request) begin
      fail($sformatf("data packet %0d on lane 0 was taken as a request", packet.id));
    end

    if (reply.table_write || reply.template_write) begin
      writes_waiting++;
    end

    if (reply.table_write) begin
      write_seq++;
      write = new();
      write.seq = write_seq;
      write.index = reply.table_index;
      write.word = reply.table_word;
      pending_writes.push_back(write);
      record.write_seq = write_seq;
      entry_known[write.index] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (lanes[lane].expected[i]) begin
          if (lanes[lane].expected[i].index == write.index && !lanes[lane].expected[i].started) begin
            add_candidate(lanes[lane].expected[i], write.word, write.seq);
          end
        end
      end
    end

    if (reply.template_write) begin
      model.write_template_word(reply.template_index, reply.template_word, reply.data);
    end

    if (reply.counter_read) begin
      record.value = model.counter[reply.counter_lane][reply.counter_index];
      if (record.read_mode == READ_VALUE) begin
        record.value = packet.read_value;
      end
      // Whether counter 7 counts the request that reads it is open, so
      // either value passes as long as every read agrees.
      if (record.read_mode == READ_EXACT && reply.counter_lane == 0 && reply.counter_index == CNT_CONFIG) begin
        record.has_alternative = 1'b1;
        record.alternative = record.value - 48'd1;
      end
      // A packet counter may count at the first or at the last beat, so the
      // window opens one packet lower.
      if (record.read_mode == READ_WINDOW && reply.counter_index < 4) begin
        if (edge_count - WINDOW_CYCLES > reset_b + 4) begin
          record.low = history[(edge_count - WINDOW_CYCLES) % HISTORY][reply.counter_lane][reply.counter_index];
        end else begin
          record.low = '0;
        end
        if (reply.counter_index % 2 == 0 && record.low != 0) begin
          record.low = record.low - 48'd1;
        end
      end
      if (record.read_mode == READ_EXACT && !record.has_alternative || record.read_mode == READ_VALUE) begin
        reply.set_counter_value(record.value);
      end else begin
        reply.check_mask[33:28] = '0;
      end
    end

    replies.push_back(record);
  endfunction

  function automatic void ingress_beat(int lane_index);
    lane_state lane;
    tx_packet packet;
    int marked;

    lane = lanes[lane_index];
    packet = lane.current;
    if (packet == null || !lane.offering) begin
      fail($sformatf("bench lost track of the beat offered on lane %0d", lane_index));
      return;
    end
    marked = min_int(BEAT_BYTES, packet.bytes.size() - lane.beat * BEAT_BYTES);
    model.count(lane_index, CNT_IN_BYTES, marked);
    lane.beats_in++;

    if (lane.beat == 0) begin
      model.count(lane_index, CNT_IN_PACKETS, 1);
      lane.receiving = null;
      if (lane_index == 0 && is_config_beat(lane.offer_bytes, marked)) begin
        accept_config(packet, lane.offer_bytes, marked);
      end else begin
        accept_data(lane_index, packet);
      end
    end
    if (lane.receiving != null && lane.beat < 3) begin
      lane.receiving.beat_edge[lane.beat] = edge_count;
    end

    lane.offering = 1'b0;
    lane.beat++;
    if (lane.beat == packet.beats()) begin
      if (lane.receiving != null) begin
        lane.receiving.last_edge = edge_count;
      end
      lane.current = null;
      lane.receiving = null;
    end else begin
      lane.gap_left = packet.gap[lane.beat];
    end
  endfunction

  // EGRESS MONITOR

  function automatic bit beat_matches(outcome result, int beat_index, byte_t beat[BEAT_BYTES],
                                      logic [63:0] keep, logic last);
    int first;
    int remaining;

    if (result.drop) begin
      return 1'b0;
    end
    first = beat_index * BEAT_BYTES;
    remaining = result.data.size() - first;
    if (remaining <= 0) begin
      return 1'b0;
    end
    if (keep != keep_of(remaining) || last != (remaining <= BEAT_BYTES)) begin
      return 1'b0;
    end
    for (int i = 0; i < min_int(BEAT_BYTES, remaining); i++) begin
      if (beat[i] != result.data[first + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string mismatch_text(outcome result, int beat_index, byte_t beat[BEAT_BYTES],
                                          logic [63:0] keep, logic last);
    byte_t seen[];
    int first;
    int remaining;

    if (result.drop) begin
      return "expected a drop";
    end
    first = beat_index * BEAT_BYTES;
    remaining = result.data.size() - first;
    seen = new[BEAT_BYTES];
    for (int i = 0; i < BEAT_BYTES; i++) begin
      seen[i] = keep[i] ? beat[i] : 8'h00;
    end
    for (int i = 0; i < min_int(BEAT_BYTES, remaining); i++) begin
      if (beat[i] != result.data[first + i]) begin
        return $sformatf("beat %0d byte %0d (packet byte %0d) expected %02x seen %02x, keep expected %016x seen %016x, last expected %0d seen %0d\n  expected %s\n  seen     %s",
                         beat_index, i, first + i, result.data[first + i], beat[i], keep_of(remaining), keep,
                         remaining <= BEAT_BYTES, last, hex_bytes(result.data, first, BEAT_BYTES),
                         hex_bytes(seen, 0, BEAT_BYTES));
      end
    end
    return $sformatf("beat %0d keep expected %016x seen %016x, last expected %0d seen %0d",
                     beat_index, keep_of(remaining), keep, remaining <= BEAT_BYTES, last);
  endfunction

  function automatic string describe_expect(data_expect record);
    string text;
    text = $sformatf("packet %0d lane %0d entry %0d len %0d pop %0d accepted at edge %0d, %0d candidate(s)",
                     record.id, record.lane, record.index, record.length, record.pop, record.accept_edge,
                     record.candidates.size());
    foreach (record.candidates[i]) begin
      text = {text, $sformatf("\n  candidate %0d: write %0d status %0d drop %0d len %0d %s", i,
                              record.candidates[i].version, record.candidates[i].status,
                              record.candidates[i].drop, record.candidates[i].data.size(),
                              describe_action(record.candidates[i].action))};
    end
    return text;
  endfunction

  function automatic void count_lookup(int lane_index, int status);
    if (status == STATUS_CORRECTED) begin
      model.count(lane_index, CNT_CORRECTED, 1);
    end else if (status == STATUS_UNCORRECTABLE) begin
      model.count(lane_index, CNT_UNCORRECTABLE, 1);
    end
  endfunction

  function automatic void record_drop(int lane_index, data_expect record);
    foreach (record.candidates[i]) begin
      if (record.candidates[i].drop) begin
        model.count(lane_index, CNT_DROPS, 1);
        if (!drops_before_lookup(record.length, record.pop)) begin
          count_lookup(lane_index, record.candidates[i].status);
        end
        drops_seen++;
        return;
      end
    end
    fail($sformatf("packet never left:\n%s", describe_expect(record)));
  endfunction

  function automatic bit can_drop(data_expect record);
    foreach (record.candidates[i]) begin
      if (record.candidates[i].drop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit looks_like_reply(byte_t beat[BEAT_BYTES], logic [63:0] keep, logic last);
    return keep == '1 && last && beat[12] == 8'h88 && beat[13] == 8'hB5 && beat[14][7];
  endfunction

  function automatic logic [47:0] reply_value(byte_t beat[BEAT_BYTES]);
    return {beat[28], beat[29], beat[30], beat[31], beat[32], beat[33]};
  endfunction

  function automatic string check_reply(reply_expect record, byte_t beat[BEAT_BYTES]);
    logic [47:0] value;
    value = reply_value(beat);
    if (record.reply.counter_read && record.reply.check_mask[33] && value != record.value) begin
      return $sformatf("counter %0d of lane %0d expected %0d seen %0d", record.reply.counter_index,
                       record.reply.counter_lane, record.value, value);
    end
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (record.reply.check_mask[i] && beat[i] != record.reply.bytes[i]) begin
        return $sformatf("byte %0d expected %02x seen %02x", i, record.reply.bytes[i], beat[i]);
      end
    end
    if (!record.reply.counter_read) begin
      return "";
    end
    case (record.read_mode)
      READ_EXACT: begin
        if (record.has_alternative) begin
          if (value == record.value && config_convention != 1) begin
            config_convention = 0;
          end else if (value == record.alternative && config_convention != 0) begin
            config_convention = 1;
          end else begin
            return $sformatf("counter 7 expected %0d (or %0d, without the request itself, if every read does so) seen %0d",
                             record.value, record.alternative, value);
          end
        end
      end
      READ_WINDOW: begin
        if (record.reply.counter_index < 4) begin
          logic [47:0] high;
          high = model.counter[record.reply.counter_lane][record.reply.counter_index]
                 + 48'(WINDOW_CYCLES * (record.reply.counter_index % 2 == 1 ? BEAT_BYTES : 1));
          if (value < record.low || value > high) begin
            return $sformatf("counter %0d of lane %0d read %0d outside %0d to %0d", record.reply.counter_index,
                             record.reply.counter_lane, value, record.low, high);
          end
        end
      end
      READ_BIT: begin
        if (value > 48'd1) begin
          return $sformatf("counter 9 of lane %0d read %0d", record.reply.counter_lane, value);
        end
      end
      default: begin
      end
    endcase
    return "";
  endfunction

  function automatic void finish_reply(reply_expect record, byte_t beat[BEAT_BYTES]);
    model.count(0, CNT_OUT_PACKETS, 1);
    if (record.reply.status != REPLY_DONE) begin
      model.count(0, CNT_ERROR_REPLIES, 1);
    end
    if (record.reply.table_write || record.reply.template_write) begin
      writes_waiting--;
      last_write_edge = edge_count;
    end
    if (record.reply.table_write) begin
      if (pending_writes.size() == 0 || pending_writes[0].seq != record.write_seq) begin
        fail("bench lost the order of table writes");
      end
      model.table_word[pending_writes[0].index] = pending_writes[0].word;
      table_version[pending_writes[0].index] = pending_writes[0].seq;
      void'(pending_writes.pop_front());
    end
    record.request.replied = 1'b1;
    record.request.read_result = reply_value(beat);
    lanes[0].replies_after++;
    replies_seen++;
    replies_checked++;
    lanes[0].prev_end = edge_count;
  endfunction

  function automatic void start_data(int lane_index, byte_t beat[BEAT_BYTES], logic [63:0] keep, logic last);
    lane_state lane;
    data_expect record;
    outcome matched[$];
    int floor_version;
    int needed;
    bit gapless;
    longint bound;
    longint input_gap;
    int slack;

    lane = lanes[lane_index];
    forever begin
      if (lane.expected.size() == 0) begin
        byte_t seen[];
        seen = new[BEAT_BYTES];
        foreach (seen[i]) begin
          seen[i] = beat[i];
        end
        fail($sformatf("lane %0d sent a packet that no ingress packet explains, keep %016x last %0d\n  seen %s",
                       lane_index, keep, last, hex_bytes(seen, 0, BEAT_BYTES)));
        return;
      end
      record = lane.expected[0];
      floor_version = lane.min_version.exists(record.index) ? lane.min_version[record.index] : -1;
      matched.delete();
      foreach (record.candidates[i]) begin
        if (record.candidates[i].version >= floor_version && beat_matches(record.candidates[i], 0, beat, keep, last)) begin
          matched.push_back(record.candidates[i]);
        end
      end
      if (matched.size() > 0) begin
        break;
      end
      if (can_drop(record)) begin
        record_drop(lane_index, record);
        void'(lane.expected.pop_front());
        continue;
      end
      if (looks_like_reply(beat, keep, last) && lane_index == 0 && replies.size() > 0) begin
        $display("ERROR reply expected: %s", check_reply(replies[0], beat));
      end
      fail($sformatf("lane %0d egress mismatch for %s\n  %s", lane_index, describe_expect(record),
                     mismatch_text(record.candidates[0], 0, beat, keep, last)));
      return;
    end

    record.candidates = matched;
    record.started = 1'b1;
    lane.active = record;
    lane.out_beat = 0;

    // Latency. A packet whose first beats arrive back to back while egr_ready
    // stays high leaves within LATENCY_LIMIT cycles. Behind another packet it
    // may leave later, but with no more idle cycles after that packet than
    // its input had between the two, since a lane sends no idle cycle while
    // its input keeps up. Replies on lane 0 take a cycle each, and a write in
    // flight may cost the template wait and the empty lookup slot.
    needed = min_int(3, (record.length + BEAT_BYTES - 1) / BEAT_BYTES);
    gapless = 1'b1;
    for (int i = 0; i < needed; i++) begin
      if (record.beat_edge[i] != record.accept_edge + i) begin
        gapless = 1'b0;
      end
    end
    if (gapless && lane.last_ready_low < record.accept_edge) begin
      latency_checked++;
      bound = record.accept_edge + LATENCY_LIMIT;
      if (lane.previous != null) begin
        input_gap = max_long(0, record.accept_edge - lane.previous.last_edge - 1);
        slack = writes_waiting > 0 || last_write_edge >= record.accept_edge ? 2 : 0;
        bound = max_long(bound, lane.previous_end + 1 + input_gap + lane.replies_after + slack);
      end
      if (edge_count > bound) begin
        fail($sformatf("lane %0d packet %0d accepted at edge %0d left at edge %0d, latency %0d, limit %0d (previous data packet ended at edge %0d after its last ingress beat at edge %0d, %0d replies since, egr_ready last low at edge %0d, ingress beats at edges %0d %0d %0d)\n%s\nprevious %s",
                       lane_index, record.id, record.accept_edge, edge_count, edge_count - record.accept_edge,
                       bound - record.accept_edge, lane.previous_end,
                       lane.previous == null ? 0 : lane.previous.last_edge, lane.replies_after,
                       lane.last_ready_low, record.beat_edge[0], record.beat_edge[1], record.beat_edge[2],
                       describe_expect(record), lane.previous == null ? "none" : describe_expect(lane.previous)));
      end
    end

    // A packet that found its lane empty is held to the limit whenever its
    // source kept up, also where the block held its later beats back.
    if (record.found_empty && record.offered_gapless && lane.last_ready_low < record.accept_edge) begin
      empty_packets++;
      if (edge_count - record.accept_edge > max_empty_latency) begin
        max_empty_latency = int'(edge_count - record.accept_edge);
      end
      if (edge_count - record.accept_edge > LATENCY_LIMIT) begin
        fail($sformatf("lane %0d packet %0d found the lane empty, accepted at edge %0d, left at edge %0d, latency %0d, limit %0d (ingress beats at edges %0d %0d %0d)\n%s",
                       lane_index, record.id, record.accept_edge, edge_count, edge_count - record.accept_edge,
                       LATENCY_LIMIT, record.beat_edge[0], record.beat_edge[1], record.beat_edge[2],
                       describe_expect(record)));
      end
    end
  endfunction

  function automatic void egress_beat(int lane_index);
    lane_state lane;
    byte_t beat[BEAT_BYTES];
    logic [63:0] keep;
    logic last;
    outcome remaining[$];
    data_expect record;
    string problem;
    int lowest;

    lane = lanes[lane_index];
    for (int i = 0; i < BEAT_BYTES; i++) begin
      beat[i] = s_egr_data[512 * lane_index + 8 * i +: 8];
    end
    keep = s_egr_keep[64 * lane_index +: 64];
    last = s_egr_last[lane_index];
    lane.beats_out++;
    model.count(lane_index, CNT_OUT_BYTES, $countones(keep));

    if (lane.active == null) begin
      if (lane_index == 0 && replies.size() > 0 && looks_like_reply(beat, keep, last)) begin
        problem = check_reply(replies[0], beat);
        if (problem == "") begin
          finish_reply(replies.pop_front(), beat);
          return;
        end
        if (lane.expected.size() == 0) begin
          fail($sformatf("reply to request %0d (opcode %0d address %0d): %s", replies[0].request.id,
                         replies[0].reply.opcode, replies[0].reply.address, problem));
          return;
        end
      end
      start_data(lane_index, beat, keep, last);
      if (lane.active == null) begin
        return;
      end
    end else begin
      record = lane.active;
      remaining.delete();
      foreach (record.candidates[i]) begin
        if (beat_matches(record.candidates[i], lane.out_beat, beat, keep, last)) begin
          remaining.push_back(record.candidates[i]);
        end
      end
      if (remaining.size() == 0) begin
        fail($sformatf("lane %0d egress mismatch for %s\n  %s", lane_index, describe_expect(record),
                       mismatch_text(record.candidates[0], lane.out_beat, beat, keep, last)));
        return;
      end
      record.candidates = remaining;
    end

    if (last) begin
      record = lane.active;
      model.count(lane_index, CNT_OUT_PACKETS, 1);
      count_lookup(lane_index, record.candidates[0].status);
      lowest = record.candidates[0].version;
      foreach (record.candidates[i]) begin
        if (record.candidates[i].version < lowest) begin
          lowest = record.candidates[i].version;
        end
      end
      lane.min_version[record.index] = lowest;
      if (lane.expected.size() == 0 || lane.expected[0] != record) begin
        fail("bench lost the order of egress packets");
      end
      void'(lane.expected.pop_front());
      lane.previous = record;
      lane.previous_end = edge_count;
      lane.replies_after = 0;
      lane.active = null;
      lane.prev_end = edge_count;
      lane.out_edges.push_back(edge_count);
      data_checked++;
    end else begin
      lane.out_beat++;
    end
  endfunction

  function automatic void check_held(int lane_index);
    lane_state lane;
    logic [63:0] keep;
    logic [511:0] data;
    logic [511:0] mask;

    lane = lanes[lane_index];
    keep = s_egr_keep[64 * lane_index +: 64];
    for (int i = 0; i < BEAT_BYTES; i++) begin
      mask[8 * i +: 8] = {8{keep[i]}};
    end
    data = s_egr_data[512 * lane_index +: 512] & mask;
    if (lane.held) begin
      if (!s_egr_valid[lane_index]) begin
        fail($sformatf("lane %0d dropped egr_valid before the beat was taken", lane_index));
      end
      if (keep != lane.held_keep || data != lane.held_data || s_egr_last[lane_index] != lane.held_last) begin
        fail($sformatf("lane %0d changed an egress beat while egr_ready was low", lane_index));
      end
    end
    lane.held = s_egr_valid[lane_index] && !s_egr_ready[lane_index];
    lane.held_keep = keep;
    lane.held_data = data;
    lane.held_last = s_egr_last[lane_index];
  endfunction

  // Once a watched lane has sent a beat, it sends one in every cycle with
  // egr_ready high for as long as its input has beats to offer. The traffic
  // under watch never needs fewer egress beats than ingress beats.
  function automatic void check_rate(int lane_index);
    lane_state lane;
    lane = lanes[lane_index];
    if (s_egr_ready[lane_index] && !s_egr_valid[lane_index] && lane.beats_out > lane.rate_mark
        && (lane.current != null || lane.queue.size() > 0)) begin
      fail($sformatf("lane %0d sent no beat with egr_ready high while its input kept up (ing_ready %0d)",
                     lane_index, s_ing_ready[lane_index]));
    end
  endfunction

  function automatic void watch_rate(bit on);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane].rate_mark = lanes[lane].beats_out;
    end
    rate_watch = on;
  endfunction

  // RESET

  function automatic void enter_reset();
    model.clear_counters();
    foreach (replies[i]) begin
      if (replies[i].reply.table_write) begin
        entry_known[replies[i].reply.table_index] = 1'b0;
      end
      if (replies[i].reply.template_write) begin
        template_known[replies[i].reply.template_index] = 1'b0;
      end
    end
    replies.delete();
    pending_writes.delete();
    writes_waiting = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane].queue.delete();
      lanes[lane].current = null;
      lanes[lane].offering = 1'b0;
      lanes[lane].receiving = null;
      lanes[lane].expected.delete();
      lanes[lane].active = null;
      lanes[lane].prev_end = 0;
      lanes[lane].previous = null;
      lanes[lane].replies_after = 0;
      lanes[lane].min_version.delete();
      lanes[lane].held = 1'b0;
    end
    config_enqueued = replies_seen;
  endfunction

  function automatic bit accepting();
    return reset_b != 0 && edge_count >= reset_b + 5;
  endfunction

  function automatic bit driving();
    return reset_b != 0 && edge_count >= reset_b + 4;
  endfunction

  function automatic void check_reset_window();
    longint cycle;
    cycle = edge_count - 1;
    if (edge_count < 2 || reset_a == 0) begin
      return;
    end
    if (reset_b == 0 || cycle <= reset_b + 3) begin
      if (cycle >= reset_a + 1 && s_ing_ready != '0 || cycle >= reset_a + 2 && s_egr_valid != '0) begin
        fail($sformatf("in reset (cycle %0d, A %0d, B %0d) ing_valid %b ing_ready %b egr_valid %b", cycle,
                       reset_a, reset_b, s_ing_valid, s_ing_ready, s_egr_valid));
      end
    end
    if (reset_b != 0 && cycle == reset_b + 4 && s_ing_ready != '1) begin
      fail($sformatf("ing_ready %b in cycle B + 4 (B %0d)", s_ing_ready, reset_b));
    end
  endfunction

  // DRIVERS

  function automatic void drive();
    logic [512*LANES-1:0] data;
    logic [64*LANES-1:0] keep;
    logic [64*LANES-1:0] meta;
    logic [LANES-1:0] valid;
    logic [LANES-1:0] last;
    logic [LANES-1:0] ready;
    lane_state lane;
    tx_packet packet;
    int first;

    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      lane = lanes[lane_index];
      valid[lane_index] = 1'b0;
      data[512 * lane_index +: 512] = random_beat();
      keep[64 * lane_index +: 64] = {$urandom, $urandom};
      meta[64 * lane_index +: 64] = {$urandom, $urandom};
      last[lane_index] = 1'($urandom);

      if (driving()) begin
        if (lane.current == null && lane.queue.size() > 0 && lane.queue[0].after_replies <= replies_seen) begin
          lane.current = lane.queue.pop_front();
          lane.beat = 0;
          lane.gap_left = lane.current.gap[0];
          lane.offering = 1'b0;
        end
        if (lane.current != null && !lane.offering && lane.gap_left > 0) begin
          lane.gap_left--;
        end else if (lane.current != null) begin
          if (!lane.offering) begin
            packet = lane.current;
            first = lane.beat * BEAT_BYTES;
            lane.offer_data = data[512 * lane_index +: 512];
            for (int i = 0; i < BEAT_BYTES; i++) begin
              if (first + i < packet.bytes.size()) begin
                lane.offer_bytes[i] = packet.bytes[first + i];
              end else if (first + i - packet.bytes.size() < packet.tail.size()) begin
                lane.offer_bytes[i] = packet.tail[first + i - packet.bytes.size()];
              end else begin
                lane.offer_bytes[i] = lane.offer_data[8 * i +: 8];
              end
              lane.offer_data[8 * i +: 8] = lane.offer_bytes[i];
            end
            lane.offer_keep = keep_of(packet.bytes.size() - first);
            lane.offer_last = lane.beat == packet.beats() - 1;
            lane.offer_meta = lane.beat == 0 ? packet.meta : meta[64 * lane_index +: 64];
            lane.offering = 1'b1;
          end
          valid[lane_index] = 1'b1;
          data[512 * lane_index +: 512] = lane.offer_data;
          keep[64 * lane_index +: 64] = lane.offer_keep;
          last[lane_index] = lane.offer_last;
          meta[64 * lane_index +: 64] = lane.offer_meta;
        end
      end else if (offer_in_reset && reset_a != 0) begin
        valid[lane_index] = 1'b1;
      end

      // egr_ready
      case (driving() || offer_in_reset ? lane.ready_mode : READY_RANDOM)
        READY_HIGH: ready[lane_index] = 1'b1;
        READY_LOW: ready[lane_index] = 1'b0;
        READY_RANDOM: ready[lane_index] = !chance(driving() ? lane.ready_low_percent : 50);
        default: begin
          if (lane.burst_left == 0) begin
            lane.burst_level = !lane.burst_level;
            lane.burst_left = lane.burst_level ? random_range(1, 40) : random_range(1, 12);
          end
          lane.burst_left--;
          ready[lane_index] = lane.burst_level;
        end
      endcase
    end

    ing_valid <= valid;
    ing_data <= data;
    ing_keep <= keep;
    ing_last <= last;
    ing_meta <= meta;
    egr_ready <= ready;
  endfunction

  // CLOCK EDGE

  always @(negedge clk) begin
    s_ing_valid = ing_valid;
    s_ing_ready = ing_ready;
    s_egr_valid = egr_valid;
    s_egr_ready = egr_ready;
    s_egr_data = egr_data;
    s_egr_keep = egr_keep;
    s_egr_last = egr_last;
  end

  always @(posedge clk) begin
    logic reset_sampled;

    edge_count++;
    reset_sampled = rst_n;
    if (!reset_sampled && rst_previous) begin
      reset_a = edge_count;
      reset_b = 0;
      enter_reset();
    end
    if (reset_sampled && !rst_previous) begin
      reset_b = edge_count;
    end
    rst_previous = reset_sampled;
    check_reset_window();

    if (accepting()) begin
      if (strict_ingress && s_ing_valid[0] && !s_ing_ready[0] && lanes[0].receiving != null
          && lanes[0].receiving.found_empty) begin
        fail($sformatf("ing_ready[0] low at beat %0d of packet %0d, which found lane 0 empty",
                       lanes[0].beat, lanes[0].receiving.id));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (s_ing_valid[lane] && s_ing_ready[lane]) begin
          ingress_beat(lane);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!s_egr_ready[lane]) begin
          lanes[lane].last_ready_low = edge_count;
        end
        check_held(lane);
        if (rate_watch) begin
          check_rate(lane);
        end
        if (s_egr_valid[lane] && s_egr_ready[lane]) begin
          egress_beat(lane);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 4; c++) begin
          history[edge_count % HISTORY][lane][c] = model.counter[lane][c];
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane].last_ready_low = edge_count;
        lanes[lane].held = 1'b0;
      end
    end

    // rst_n
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_length = reset_request;
      reset_request = 0;
    end else if (!reset_sampled && reset_b == 0 && edge_count == reset_a + reset_length - 1) begin
      rst_n <= 1'b1;
    end
    drive();
  end

  // SEQUENCER HELPERS

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send(int lane_index, tx_packet packet);
    packet.lane = lane_index;
    if (packet.gap.size() != packet.beats()) begin
      packet.gap = new[packet.beats()];
    end
    lanes[lane_index].queue.push_back(packet);
    if (packet.is_request) begin
      config_enqueued++;
    end
  endfunction

  function automatic tx_packet make_data(int lane_index, int index, int length, int pop);
    tx_packet packet;
    packet = new();
    packet.id = next_id++;
    packet.lane = lane_index;
    packet.bytes = new[length];
    foreach (packet.bytes[i]) begin
      packet.bytes[i] = 8'($urandom);
    end
    if (lane_index == 0 && length >= 14 && packet.bytes[12] == 8'h88 && packet.bytes[13] == 8'hB5) begin
      packet.bytes[13] = 8'hB4;
    end
    packet.meta = {$urandom, 1'($urandom), 7'(pop), 14'(length), 10'(index)};
    packet.gap = new[packet.beats()];
    return packet;
  endfunction

  function automatic void add_gaps(tx_packet packet, int percent, int longest);
    foreach (packet.gap[i]) begin
      packet.gap[i] = chance(percent) ? random_range(1, longest) : 0;
    end
  endfunction

  function automatic tx_packet make_request(int opcode, int address, logic [127:0] data, int length = BEAT_BYTES);
    tx_packet packet;
    packet = new();
    packet.id = next_id++;
    packet.is_request = 1'b1;
    packet.bytes = new[length];
    foreach (packet.bytes[i]) begin
      packet.bytes[i] = 8'($urandom);
    end
    packet.bytes[12] = 8'h88;
    packet.bytes[13] = 8'hB5;
    packet.bytes[14] = 8'(opcode);
    packet.bytes[15] = 8'(next_tag);
    next_tag++;
    packet.bytes[16] = 8'(address >> 8);
    packet.bytes[17] = 8'(address);
    for (int i = 0; i < 16 && 18 + i < length; i++) begin
      packet.bytes[18 + i] = data[127 - 8 * i -: 8];
    end
    packet.meta = {$urandom, $urandom};
    packet.read_mode = READ_ANY;
    packet.gap = new[packet.beats()];
    return packet;
  endfunction

  // A request cut short by keep. The bytes past the cut are driven as a full
  // request would have them, so that short is its only fault.
  function automatic tx_packet make_short_request(int opcode, int address, logic [127:0] data, int length);
    tx_packet packet;
    byte_t full[];
    packet = make_request(opcode, address, data);
    full = packet.bytes;
    packet.bytes = new[length];
    packet.tail = new[BEAT_BYTES - length];
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (i < length) begin
        packet.bytes[i] = full[i];
      end else begin
        packet.tail[i - length] = full[i];
      end
    end
    packet.gap = new[1];
    return packet;
  endfunction

  function automatic void write_entry(int index, action_t action);
    send(0, make_request(OP_WRITE_ENTRY, index, {8'($urandom), action}));
    entry_action[index] = action;
  endfunction

  function automatic void write_raw(int index, logic [127:0] word);
    send(0, make_request(OP_WRITE_RAW, index, word));
  endfunction

  function automatic void write_template(int template_index, byte_t row[ROW_BYTES]);
    logic [127:0] data;
    for (int word = 0; word < TEMPLATE_WORDS; word++) begin
      for (int i = 0; i < 16; i++) begin
        data[127 - 8 * i -: 8] = row[16 * word + i];
      end
      send(0, make_request(OP_WRITE_TEMPLATE, template_index * 8 + word, data));
    end
    template_known[template_index] = 1'b1;
  endfunction

  function automatic tx_packet read_counter(int lane_index, int counter, int mode, logic [47:0] value = '0);
    tx_packet packet;
    packet = make_request(OP_READ_COUNTER, lane_index * COUNTERS + counter, random_word());
    packet.read_mode = mode;
    packet.read_value = value;
    send(0, packet);
    return packet;
  endfunction

  task automatic wait_replies();
    int guard;
    guard = 0;
    while (replies_seen != config_enqueued) begin
      @(negedge clk);
      guard++;
      if (guard > STUCK_CYCLES) begin
        fail($sformatf("%0d replies of %0d requests after %0d cycles", replies_seen, config_enqueued, guard));
      end
    end
  endtask

  task automatic wait_reply(tx_packet packet);
    int guard;
    guard = 0;
    while (!packet.replied) begin
      @(negedge clk);
      guard++;
      if (guard > STUCK_CYCLES) begin
        fail($sformatf("no reply to request %0d after %0d cycles", packet.id, guard));
      end
    end
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane].queue.size() != 0 || lanes[lane].current != null || lanes[lane].active != null) begin
        return 1'b0;
      end
      foreach (lanes[lane].expected[i]) begin
        if (!can_drop(lanes[lane].expected[i])) begin
          return 1'b0;
        end
      end
    end
    return replies_seen == config_enqueued;
  endfunction

  // Waits until every packet has left or can only have been dropped, then
  // resolves the drops.
  task automatic quiesce();
    int guard;
    data_expect record;

    for (int lane = 0; lane < LANES; lane++) begin
      traffic_on[lane] = 1'b0;
      lanes[lane].ready_mode = READY_HIGH;
    end
    guard = 0;
    while (!lanes_idle()) begin
      @(negedge clk);
      guard++;
      if (guard > STUCK_CYCLES) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane].expected.size() > 0) begin
            $display("ERROR lane %0d waits for %s", lane, describe_expect(lanes[lane].expected[0]));
          end
        end
        fail($sformatf("traffic did not drain in %0d cycles (replies %0d of %0d)", guard, replies_seen,
                       config_enqueued));
      end
    end
    cycles(SETTLE_CYCLES);
    if (!lanes_idle()) begin
      fail("traffic restarted while draining");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (lanes[lane].expected.size() > 0) begin
        record = lanes[lane].expected.pop_front();
        record_drop(lane, record);
      end
    end
  endtask

  task automatic check_counters(int lane_first = 0, int lane_last = LANES - 1, int counter_last = COUNTERS - 1);
    tx_packet packet;
    quiesce();
    for (int lane = lane_first; lane <= lane_last; lane++) begin
      for (int counter = 0; counter <= counter_last; counter++) begin
        packet = read_counter(lane, counter, READ_EXACT);
        wait_reply(packet);
      end
    end
  endtask

  // Reads counter 9 at most polls times, until it reads 1.
  task automatic poll_drained(input int lane_index, input int polls, output bit drained);
    tx_packet packet;
    drained = 1'b0;
    for (int poll = 0; poll < polls && !drained; poll++) begin
      packet = read_counter(lane_index, CNT_DRAINED, READ_BIT);
      wait_reply(packet);
      drained = packet.read_result == 48'd1;
    end
  endtask

  task automatic wait_drained(int lane_index);
    bit drained;
    poll_drained(lane_index, 400, drained);
    if (!drained) begin
      fail($sformatf("counter 9 of lane %0d stayed 0", lane_index));
    end
  endtask

  task automatic wait_all_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_drained(lane);
    end
  endtask

  // Returns after edge A, so that beats queued next are offered in cycle B + 4.
  task automatic reset_pulse(int length);
    longint previous;
    previous = reset_a;
    reset_request = length;
    while (reset_a == previous) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_out_of_reset();
    while (!driving()) begin
      @(negedge clk);
    end
  endtask

  // TEMPLATES AND ACTIONS

  function automatic void random_row(output byte_t row[ROW_BYTES]);
    for (int i = 0; i < ROW_BYTES; i++) begin
      row[i] = 8'($urandom);
    end
  endfunction

  function automatic void put16(inout byte_t row[ROW_BYTES], input int offset, input logic [15:0] value);
    if (offset < ROW_BYTES) row[offset] = value[15:8];
    if (offset + 1 < ROW_BYTES) row[offset + 1] = value[7:0];
  endfunction

  function automatic void put_label_entry(inout byte_t row[ROW_BYTES], input int offset, input bit bottom);
    if (offset + 3 < ROW_BYTES) begin
      row[offset] = 8'($urandom);
      row[offset + 1] = 8'($urandom);
      row[offset + 2] = {4'($urandom), 3'($urandom), bottom};
      row[offset + 3] = 8'd64;
    end
  endfunction

  // A header of the given kind as a switch would build it: Ethernet with an
  // optional VLAN tag, IPv4 or IPv6, and the tunnel header. Fields that the
  // lane patches hold stale values.
  function automatic action_t tunnel_action(int template_index, int kind, bit ipv6, bit vlan, int labels,
                                            int extra, output byte_t row[ROW_BYTES]);
    action_t action;
    int l2;
    int l3;
    int tunnel;
    int push;
    bit l3_present;

    random_row(row);
    l2 = vlan ? 18 : 14;
    l3 = l2;
    l3_present = kind != KIND_MPLS_ETH;
    if (vlan) begin
      put16(row, 12, 16'h8100);
      put16(row, 14, 16'($urandom_range(4095, 1)));
    end
    put16(row, l2 - 2, kind == KIND_MPLS_ETH ? 16'h8847 : ipv6 ? 16'h86DD : 16'h0800);

    tunnel = l2;
    if (l3_present) begin
      if (ipv6) begin
        row[l3] = 8'h60;
        put16(row, l3 + 4, 16'($urandom));
        row[l3 + 6] = (kind == KIND_GRE || kind == KIND_MPLS_GRE) ? 8'd47 : (kind == KIND_NONE ? 8'd41 : 8'd17);
        row[l3 + 7] = 8'd64;
        tunnel = l3 + 40;
      end else begin
        row[l3] = 8'h45;
        row[l3 + 1] = 8'h00;
        put16(row, l3 + 6, 16'h4000);
        row[l3 + 8] = 8'd64;
        row[l3 + 9] = (kind == KIND_GRE || kind == KIND_MPLS_GRE) ? 8'd47 : (kind == KIND_NONE ? 8'd4 : 8'd17);
        tunnel = l3 + 20;
      end
    end

    push = tunnel;
    case (kind)
      KIND_VXLAN: begin
        put16(row, tunnel + 2, 16'd4789);
        put16(row, tunnel + 6, 16'h0000);
        row[tunnel + 8] = 8'h08;
        row[tunnel + 9] = 8'h00;
        row[tunnel + 10] = 8'h00;
        row[tunnel + 11] = 8'h00;
        row[tunnel + 15] = 8'h00;
        push = tunnel + 16;
      end
      KIND_GRE: begin
        put16(row, tunnel, 16'h2000);
        put16(row, tunnel + 2, 16'h6558);
        push = tunnel + 8;
      end
      KIND_MPLS_UDP: begin
        put16(row, tunnel + 2, 16'd6635);
        put16(row, tunnel + 6, 16'h0000);
        for (int i = 0; i < labels; i++) begin
          put_label_entry(row, tunnel + 8 + 4 * i, i == labels - 1);
        end
        push = tunnel + 8 + 4 * labels;
      end
      KIND_MPLS_GRE: begin
        put16(row, tunnel, 16'h0000);
        put16(row, tunnel + 2, 16'h8847);
        for (int i = 0; i < labels; i++) begin
          put_label_entry(row, tunnel + 4 + 4 * i, i == labels - 1);
        end
        push = tunnel + 4 + 4 * labels;
      end
      KIND_MPLS_ETH: begin
        for (int i = 0; i < labels; i++) begin
          put_label_entry(row, tunnel + 4 * i, i == labels - 1);
        end
        push = tunnel + 4 * labels;
      end
      default: begin
      end
    endcase

    action.template_index = 8'(template_index);
    action.push = 7'(min_int(push + extra, MAX_PUSH));
    action.kind = 3'(kind);
    action.l3 = 7'(l3);
    action.l4 = 7'(tunnel);
    action.vni = 24'($urandom);
    action.key = {8'($urandom), $urandom};
    action.flags = {21'($urandom), labels == 2, l3_present, ipv6};
    return action;
  endfunction

  function automatic action_t random_tunnel(int template_index, output byte_t row[ROW_BYTES]);
    int kind;
    kind = random_range(0, 5);
    return tunnel_action(template_index, kind, chance(50), chance(30), random_range(1, 2),
                         chance(20) ? random_range(0, 30) : 0, row);
  endfunction

  // Any field values, including offsets that put fields past the push or past
  // the row, overlapping fields and reserved kinds.
  function automatic action_t wild_action(int template_index);
    action_t action;
    action.template_index = 8'(template_index);
    case (random_range(0, 5))
      0: action.push = 7'd0;
      1: action.push = 7'd96;
      default: action.push = 7'(random_range(0, 96));
    endcase
    action.kind = 3'(random_range(0, 7));
    action.l3 = 7'(chance(70) ? random_range(0, 80) : random_range(0, 127));
    action.l4 = 7'(chance(70) ? random_range(0, 90) : random_range(0, 127));
    action.vni = 24'($urandom);
    action.key = {8'($urandom), $urandom};
    action.flags = 24'($urandom);
    return action;
  endfunction

  function automatic int pick_pop(int length);
    int pop;
    case (random_range(0, 19))
      0, 1: pop = 0;
      2: pop = 96;
      3, 4: pop = random_range(60, 70);
      5: pop = random_range(97, 127);
      6: pop = length;
      7: pop = random_range(0, 96);
      default: pop = random_range(0, min_int(96, length));
    endcase
    return pop;
  endfunction

  function automatic int pick_length();
    case (random_range(0, 19))
      0: return random_range(1, 16);
      1: return random_range(300, 1500);
      2: return chance(5) ? 16383 : random_range(1500, 3000);
      3, 4: return 64 * random_range(1, 4) + random_range(-1, 1);
      default: return random_range(17, 300);
    endcase
  endfunction

  function automatic int random_entry();
    return entry_pool[random_range(0, entry_pool.size() - 1)];
  endfunction

  // A shape of beats_low to beats_high beats each way under a push of 64 to
  // 96: a pop of 1 to 63, or with high_pop of 64 up to the push.
  function automatic void long_shape(input int push, input bit high_pop, input int beats_low, input int beats_high,
                                     output int length, output int pop);
    int beats;
    pop = high_pop ? random_range(64, push) : random_range(push > 64 ? push - 63 : 1, 63);
    beats = random_range(beats_low, beats_high);
    length = random_range(BEAT_BYTES * (beats - 1) < pop ? pop + 1 : BEAT_BYTES * (beats - 1) + 1,
                          BEAT_BYTES * beats - (push - pop));
  endfunction

  // TRAFFIC

  function automatic tx_packet make_traffic(int lane_index);
    tx_packet packet;
    int index;
    int length;
    int pop;

    index = random_entry();
    case (traffic_style[lane_index])
      STYLE_WORKLOAD: begin
        packet = make_data(lane_index, index, fixed_length, fixed_pop);
      end
      STYLE_GAPS: begin
        pop = random_range(64, 96);
        length = pop + (chance(15) ? random_range(1, 63) : random_range(64, 260));
        packet = make_data(lane_index, index, length, pop);
        packet.gap[0] = random_range(0, 3);
        for (int i = 1; i < packet.gap.size(); i++) begin
          packet.gap[i] = i <= 2 ? random_range(0, 8) : random_range(0, 2);
        end
      end
      STYLE_ONE_BEAT: begin
        pop = int'(entry_action[index].push);
        length = random_range(pop > 0 ? pop : 1, BEAT_BYTES);
        packet = make_data(lane_index, index, length, pop);
      end
      STYLE_MATCHED: begin
        pop = int'(entry_action[index].push);
        length = random_range(100, 320);
        packet = make_data(lane_index, index, length, pop);
      end
      STYLE_LONG: begin
        long_shape(int'(entry_action[index].push), chance(50), 2, 24, length, pop);
        packet = make_data(lane_index, index, length, pop);
      end
      default: begin
        length = pick_length();
        pop = pick_pop(length);
        packet = make_data(lane_index, index, length, pop);
        add_gaps(packet, gap_percent, gap_max);
      end
    endcase
    return packet;
  endfunction

  task automatic feed_traffic();
    forever begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        while (traffic_on[lane] && lanes[lane].queue.size() < 3) begin
          send(lane, make_traffic(lane));
        end
      end
    end
  endtask

  function automatic void set_ready(int lane_index, int mode, int low_percent = 0);
    lanes[lane_index].ready_mode = mode;
    lanes[lane_index].ready_low_percent = low_percent;
  endfunction

  function automatic void random_ready_all();
    for (int lane = 0; lane < LANES; lane++) begin
      case (random_range(0, 4))
        0: set_ready(lane, READY_HIGH);
        1: set_ready(lane, READY_RANDOM, random_range(5, 30));
        2: set_ready(lane, READY_RANDOM, random_range(40, 80));
        default: set_ready(lane, READY_BURSTS);
      endcase
    end
  endfunction

  function automatic void start_traffic(int style);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_style[lane] = style;
      traffic_on[lane] = 1'b1;
    end
  endfunction

  // Writes templates and entries, with every entry pointing at one of the
  // templates, and waits for the replies.
  function automatic void setup_tunnels(int templates, int entries, int first_entry = 0, bit wild = 1'b0);
    byte_t row[ROW_BYTES];
    action_t action;
    action_t shape[TEMPLATES];

    for (int t = 0; t < templates; t++) begin
      shape[t] = random_tunnel(t, row);
      write_template(t, row);
    end
    for (int e = first_entry; e < first_entry + entries; e++) begin
      if (wild && chance(30)) begin
        action = wild_action(random_range(0, templates - 1));
      end else begin
        action = shape[random_range(0, templates - 1)];
        action.vni = 24'($urandom);
        action.key = {8'($urandom), $urandom};
        action.flags[23:3] = 21'($urandom);
      end
      write_entry(e, action);
      entry_pool.push_back(e);
    end
  endfunction

  // TESTS

  task automatic test_workload();
    byte_t row[ROW_BYTES];
    action_t action;
    int traffic_cycles;
    int warm;
    longint stop_edge;
    real slowest;
    real rate;
    int counted;
    longint span;

    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 4000;
    end

    // IPv6 VXLAN, 74 bytes: Ethernet, IPv6 at 14, UDP at 54, VXLAN at 62
    for (int t = 0; t < 4; t++) begin
      action = tunnel_action(t, KIND_VXLAN, 1'b1, 1'b0, 1, 4, row);
      write_template(t, row);
    end
    if (action.push != 74 || action.l3 != 14 || action.l4 != 54) begin
      fail("workload header shape");
    end
    for (int e = 0; e < 32; e++) begin
      action.template_index = 8'(e % 4);
      action.vni = 24'($urandom);
      write_entry(e, action);
      entry_pool.push_back(e);
    end
    wait_replies();

    fixed_length = 144;
    fixed_pop = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
      lanes[lane].out_edges.delete();
    end
    start_traffic(STYLE_WORKLOAD);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    cycles(traffic_cycles);
    stop_edge = edge_count;
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    quiesce();

    warm = 32;
    slowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      counted = 0;
      foreach (lanes[lane].out_edges[i]) begin
        if (lanes[lane].out_edges[i] <= stop_edge) begin
          counted = i;
        end
      end
      if (counted <= warm + 10) begin
        fail($sformatf("lane %0d sent only %0d packets", lane, counted));
      end
      span = lanes[lane].out_edges[counted] - lanes[lane].out_edges[warm];
      rate = real'(counted - warm) / (real'(span) * period_ns) * 1000.0;
      $display("lane %0d: %0d packets in %0d cycles after warm-up, %0.2f Mpps", lane, counted - warm, span, rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE lane_mpps %0.2f", slowest);
    check_counters(0, LANES - 1, CNT_OUT_BYTES);
  endtask

  task automatic test_random();
    byte_t row[ROW_BYTES];
    action_t action;
    int free_templates[$];
    int template_refs[TEMPLATES];
    int entry;
    int old_template;
    int template_index;
    int operations;

    // templates 0..23 in use, 24..39 free
    for (int t = 0; t < 40; t++) begin
      if (chance(70)) begin
        void'(random_tunnel(t, row));
      end else begin
        random_row(row);
      end
      write_template(t, row);
      if (t >= 24) begin
        free_templates.push_back(t);
      end
    end
    for (int t = 0; t < TEMPLATES; t++) begin
      template_refs[t] = 0;
    end
    for (int e = 0; e < 96; e++) begin
      template_index = random_range(0, 23);
      if (chance(60)) begin
        action = tunnel_action(template_index, random_range(0, 5), chance(50), chance(30), random_range(1, 2),
                               0, row);
      end else begin
        action = wild_action(template_index);
      end
      write_entry(e, action);
      template_refs[template_index]++;
      entry_pool.push_back(e);
    end
    wait_replies();

    gap_percent = 25;
    gap_max = 5;
    random_ready_all();
    start_traffic(STYLE_RANDOM);

    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 120;
    end
    for (int op = 0; op < operations; op++) begin
      case (random_range(0, 9))
        0, 1: begin
          // rewrite a free template
          template_index = free_templates[random_range(0, free_templates.size() - 1)];
          random_row(row);
          write_template(template_index, row);
        end
        2, 3: begin
          // make before break: new template, then the entry
          if (free_templates.size() < 3) begin
            continue;
          end
          entry = random_entry();
          template_index = free_templates.pop_front();
          action = random_tunnel(template_index, row);
          write_template(template_index, row);
          old_template = int'(entry_action[entry].template_index);
          write_entry(entry, action);
          template_refs[template_index]++;
          template_refs[old_template]--;

          // move the others too, so that the old template is released
          foreach (entry_pool[i]) begin
            if (int'(entry_action[entry_pool[i]].template_index) == old_template) begin
              action = entry_action[entry_pool[i]];
              action.template_index = 8'(template_index);
              write_entry(entry_pool[i], action);
              template_refs[template_index]++;
              template_refs[old_template]--;
            end
          end
          wait_replies();
          wait_all_drained();
          free_templates.push_back(old_template);
        end
        4: begin
          // same template, other fields
          entry = random_entry();
          action = wild_action(int'(entry_action[entry].template_index));
          write_entry(entry, action);
        end
        5: begin
          void'(read_counter(random_range(0, LANES - 1), random_range(0, 3), READ_WINDOW));
          void'(read_counter(random_range(0, LANES - 1), random_range(4, 6), READ_ANY));
          void'(read_counter(random_range(0, LANES - 1), CNT_DRAINED, READ_BIT));
        end
        6: begin
          send(0, make_request(random_range(5, 255), random_range(0, 1023), random_word()));
          send(0, make_request(OP_WRITE_TEMPLATE, 8 * random_range(0, 255) + random_range(6, 7), random_word()));
          send(0, make_short_request(OP_WRITE_ENTRY, random_range(0, 1023), {8'h00, wild_action(0)},
                                     random_range(18, 33)));
        end
        7: begin
          random_ready_all();
        end
        default: begin
          gap_percent = random_range(0, 50);
        end
      endcase
      cycles(random_range(0, 120));
    end
    cycles(300);
    check_counters();
  endtask

  task automatic test_gaps();
    byte_t row[ROW_BYTES];
    action_t action;
    int kinds[4] = '{KIND_VXLAN, KIND_MPLS_UDP, KIND_VXLAN, KIND_MPLS_UDP};

    for (int t = 0; t < 8; t++) begin
      action = tunnel_action(t, kinds[t % 4], t % 2 == 1, t >= 4, random_range(1, 2), random_range(0, 8), row);
      write_template(t, row);
      for (int e = 4 * t; e < 4 * t + 4; e++) begin
        action.vni = 24'($urandom);
        action.key = {8'($urandom), $urandom};
        write_entry(e, action);
        entry_pool.push_back(e);
      end
    end
    wait_replies();

    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
    end
    start_traffic(STYLE_GAPS);
    cycles(2500);
    random_ready_all();
    cycles(2500);
    check_counters(0, LANES - 1, CNT_DROPS);
  endtask

  task automatic test_one_beat();
    byte_t row[ROW_BYTES];
    action_t action;
    longint start_out[LANES];
    longint start_in[LANES];
    int window;

    // pushes of 0 to 64 bytes, pop equal to push
    for (int t = 0; t < 8; t++) begin
      case (t)
        0: action = tunnel_action(t, KIND_VXLAN, 1'b0, 1'b0, 1, 0, row);
        1: action = tunnel_action(t, KIND_GRE, 1'b0, 1'b0, 1, 0, row);
        2: action = tunnel_action(t, KIND_MPLS_ETH, 1'b0, 1'b0, 2, 0, row);
        3: action = tunnel_action(t, KIND_MPLS_UDP, 1'b0, 1'b0, 1, 0, row);
        4: action = tunnel_action(t, KIND_MPLS_GRE, 1'b1, 1'b0, 1, 0, row);
        5: action = tunnel_action(t, KIND_NONE, 1'b0, 1'b1, 1, 0, row);
        default: begin
          random_row(row);
          action = wild_action(t);
          action.push = 7'(random_range(0, 64));
        end
      endcase
      write_template(t, row);
      for (int e = 8 * t; e < 8 * t + 8; e++) begin
        action.vni = 24'($urandom);
        action.key = {8'($urandom), $urandom};
        if (e % 8 == 7) begin
          action.push = 7'd0;
        end
        write_entry(e, action);
        entry_pool.push_back(e);
      end
    end
    wait_replies();

    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
    end
    start_traffic(STYLE_ONE_BEAT);
    cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      start_out[lane] = lanes[lane].beats_out;
      start_in[lane] = lanes[lane].beats_in;
    end
    window = 1500;
    cycles(window);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d beats in and %0d beats out in %0d cycles", lane, lanes[lane].beats_in - start_in[lane],
               lanes[lane].beats_out - start_out[lane], window);
      if (lanes[lane].beats_out - start_out[lane] != window || lanes[lane].beats_in - start_in[lane] != window) begin
        fail($sformatf("lane %0d did not move one beat per cycle", lane));
      end
    end
    check_counters(0, LANES - 1, CNT_DROPS);
  endtask

  task automatic test_config_load();
    byte_t row[ROW_BYTES];
    action_t action;
    int template_index;
    int entry;
    int flip;
    logic [127:0] word;

    // in use: templates 0..7, entries 0..31; scratch: templates 8..63, entries 512..575
    setup_tunnels(8, 32);
    for (int e = 512; e < 576; e++) begin
      write_entry(e, wild_action(random_range(0, 7)));
    end
    wait_replies();

    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
    end
    traffic_style[0] = STYLE_MATCHED;
    for (int lane = 1; lane < LANES; lane++) begin
      traffic_style[lane] = STYLE_MATCHED;
      traffic_on[lane] = 1'b1;
    end
    cycles(200);

    for (int i = 0; i < 160; i++) begin
      case (i % 5)
        0: begin
          entry = random_range(512, 575);
          write_entry(entry, wild_action(random_range(0, 7)));
        end
        1: begin
          template_index = random_range(8, 63);
          random_row(row);
          for (int word_index = 0; word_index < TEMPLATE_WORDS; word_index++) begin
            send(0, make_request(OP_WRITE_TEMPLATE, 8 * template_index + word_index, random_word()));
          end
        end
        2: begin
          void'(read_counter(random_range(0, LANES - 1), random_range(0, 3), READ_WINDOW));
        end
        3: begin
          entry = random_range(512, 575);
          word = secded_encode({wild_action(random_range(0, 7))});
          flip = random_range(0, 127);
          if (chance(50)) begin
            word[flip] ^= 1'b1;
          end
          write_raw(entry, word);
        end
        default: begin
          // in-use entry, same push so that the lanes keep up
          entry = random_range(0, 31);
          action = entry_action[entry];
          action.vni = 24'($urandom);
          action.key = {8'($urandom), $urandom};
          write_entry(entry, action);
          send(0, make_traffic(0));
        end
      endcase
    end
    wait_replies();
    cycles(100);
    check_counters();
  endtask

  // REQUESTS AMONG DATA PACKETS
  // Entries 800 to 831 and templates 100 to 107 take the writes, and no data
  // packet uses them.
  function automatic tx_packet request_of_kind(int kind);
    case (kind)
      0: return make_request(OP_WRITE_ENTRY, random_range(800, 831), {8'($urandom), wild_action(random_range(0, 3))});
      1: return make_request(OP_WRITE_RAW, random_range(800, 831), secded_encode(wild_action(random_range(0, 3))));
      2: return make_request(OP_WRITE_TEMPLATE, 8 * random_range(100, 107) + random_range(0, 5), random_word());
      3: return make_request(OP_READ_COUNTER, COUNTERS * random_range(0, LANES - 1) + random_range(0, 6), random_word());
      4: return make_request(random_range(5, 255), random_range(0, 1023), random_word());
      5: return make_short_request(OP_WRITE_ENTRY, random_range(800, 831), {8'h00, wild_action(0)}, random_range(18, 33));
      default: return make_request(OP_WRITE_TEMPLATE, 8 * random_range(100, 107) + random_range(0, 5), random_word(),
                                   random_range(65, 250));
    endcase
  endfunction

  task automatic wait_lane_empty(int lane_index);
    int guard;
    guard = 0;
    while (lanes[lane_index].queue.size() != 0 || lanes[lane_index].current != null
           || lanes[lane_index].expected.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > STUCK_CYCLES) begin
        fail($sformatf("lane %0d did not empty in %0d cycles", lane_index, guard));
      end
    end
  endtask

  // Data packets on lane 0 right behind requests, and behind requests that
  // wait for the decoder. Each finds the lane empty, so it must be taken
  // without a pause and leave within the latency limit.
  task automatic test_requests();
    byte_t row[ROW_BYTES];
    action_t action;
    tx_packet packet;
    int kinds;
    int count;
    int length;

    // entries 600 to 615 on templates 0 to 3, entry 616 with no push
    entry_pool.delete();
    setup_tunnels(4, 16, 600);
    action = tunnel_action(4, KIND_NONE, 1'b0, 1'b0, 1, 0, row);
    write_template(4, row);
    action.push = 7'd0;
    write_entry(616, action);
    entry_pool.push_back(616);
    wait_replies();
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
    end
    strict_ingress = 1'b1;

    // one or two requests of each kind, then a 200-byte packet with pop 96
    // on the entry with no push, each offered in the cycle after the last
    kinds = 7;
    for (int first = 0; first < kinds; first++) begin
      for (int second = -1; second < kinds; second++) begin
        send(0, request_of_kind(first));
        if (second >= 0) begin
          send(0, request_of_kind(second));
        end
        send(0, make_data(0, 616, 200, 96));
        wait_lane_empty(0);
        wait_replies();
        cycles(4);
      end
    end

    // random mixes, the requests of one round still in the decoder as the
    // next begins
    for (int round = 0; round < 300; round++) begin
      wait_lane_empty(0);
      count = random_range(0, 3);
      for (int i = 0; i < count; i++) begin
        packet = request_of_kind(random_range(0, kinds - 1));
        packet.gap[0] = chance(70) ? 0 : random_range(1, 4);
        send(0, packet);
      end
      count = chance(20) ? 2 : 1;
      for (int i = 0; i < count; i++) begin
        length = random_range(1, 600);
        packet = make_data(0, random_entry(), length, random_range(0, min_int(96, length - 1)));
        packet.gap[0] = chance(70) ? 0 : random_range(1, 4);
        send(0, packet);
      end
    end
    check_counters();
  endtask

  // Shapes with a 96-byte push whose patched fields between them show every
  // action bit that a lane reads: 0 and 1 VXLAN, 2 and 3 MPLS over UDP, 4 and
  // 5 GRE, 6 MPLS over GRE, 7 MPLS over Ethernet (IPv6 on odd shapes up to 5).
  function automatic int probe_shape(int bit_index, int lane_index);
    int shapes[$];
    if (bit_index >= 32 && bit_index < 56) begin
      shapes = '{0, 1};
    end else if (bit_index >= 56 && bit_index < 88) begin
      shapes = '{2, 3, 4, 5, 6, 7};
    end else if (bit_index >= 88 && bit_index < 96 || bit_index == 98) begin
      shapes = '{2, 3, 6, 7};
    end else if (bit_index >= 18 && bit_index < 25 || bit_index == 96 || bit_index == 97) begin
      shapes = '{0, 1, 2, 3, 4, 5, 6};
    end else begin
      shapes = '{0, 1, 2, 3, 4, 5, 6, 7};
    end
    return shapes[(bit_index + lane_index) % shapes.size()];
  endfunction

  task automatic test_ecc();
    byte_t row[ROW_BYTES];
    action_t probe[8];
    action_t action;
    logic [127:0] word;
    logic [119:0] decoded;
    int kinds[8] = '{KIND_VXLAN, KIND_VXLAN, KIND_MPLS_UDP, KIND_MPLS_UDP, KIND_GRE, KIND_GRE, KIND_MPLS_GRE,
                     KIND_MPLS_ETH};
    int planted[LANES][$];
    int status;
    int first;
    int second;
    int third;
    int index;
    int lane;
    int bank;
    int length;

    // templates 0..7 and entries 128..143 as traffic uses them, probes in templates 8..15
    setup_tunnels(8, 16, 128);
    for (int shape = 0; shape < 8; shape++) begin
      probe[shape] = tunnel_action(8 + shape, kinds[shape], shape % 2 == 1 && shape < 6, 1'b0, 2, MAX_PUSH, row);
      write_template(8 + shape, row);
    end
    wait_replies();

    // SINGLE ERRORS
    // Row b of every bank holds word bit b in error, each bank's copy for
    // another lane, so that every lane reads every bank and no two banks hold
    // the same word in one row.
    for (int b = 0; b < 128; b++) begin
      for (lane = 0; lane < LANES; lane++) begin
        index = 256 * ((b + lane) % 4) + b;
        action = probe[probe_shape(b, lane)];
        action.vni = 24'($urandom);
        action.key = {8'($urandom), $urandom};
        action.flags[23:3] = 21'($urandom);
        entry_action[index] = action;
        word = secded_encode(action);
        word[b] ^= 1'b1;
        write_raw(index, word);
        planted[lane].push_back(index);
      end
    end

    // DOUBLE AND TRIPLE ERRORS
    // Rows 160..175 hold double errors and rows 180..183 triple errors, in
    // every bank, each read by every lane.
    for (int i = 0; i < 64; i++) begin
      bank = i % 4;
      lane = (i / 4) % 4;
      index = 256 * bank + 160 + i / 4;
      word = secded_encode(probe[i % 8]);
      first = random_range(0, 127);
      case (i % 4)
        0: second = 120 + random_range(0, 7);
        1: second = 127;
        default: second = random_range(0, 127);
      endcase
      if (second == first) begin
        second = (first + 1) % 128;
      end
      word[first] ^= 1'b1;
      word[second] ^= 1'b1;
      write_raw(index, word);
      planted[lane].push_back(index);
    end
    for (int i = 0; i < 16; i++) begin
      // a triple error decodes as a single one, to an action that the table gives as it is
      forever begin
        word = secded_encode(entry_action[128 + random_range(0, 15)]);
        first = random_range(0, 127);
        second = (first + random_range(1, 126)) % 128;
        third = random_range(0, 127);
        if (third == first || third == second) begin
          continue;
        end
        word[first] ^= 1'b1;
        word[second] ^= 1'b1;
        word[third] ^= 1'b1;
        secded_decode(word, status, decoded);
        if (template_known[int'(decoded[7:0])]) begin
          break;
        end
      end
      index = 256 * (i % 4) + 180 + i / 4;
      write_raw(index, word);
      planted[i / 4].push_back(index);
    end
    for (int i = 0; i < 16; i++) begin
      index = 256 * (i % 4) + 190 + i / 4;
      write_raw(index, secded_encode(entry_action[128 + random_range(0, 15)]));
      planted[i / 4].push_back(index);
    end
    wait_replies();

    gap_percent = 10;
    gap_max = 3;
    random_ready_all();
    for (lane = 0; lane < LANES; lane++) begin
      foreach (planted[lane][i]) begin
        length = random_range(1, 160);
        send(lane, make_data(lane, planted[lane][i], length, random_range(0, min_int(40, length))));
      end
    end
    check_counters();

    // WRITES BETWEEN LOOKUPS
    // A write to one bank, then two lookups of one entry of that bank on every
    // lane, so that a write that lands in another bank or row, or a read that
    // keeps the last word, shows in the second lookup.
    for (int round = 0; round < 16; round++) begin
      bank = round % 4;
      write_entry(256 * bank + 200 + round, entry_action[128 + random_range(0, 15)]);
      wait_replies();
      for (lane = 0; lane < LANES; lane++) begin
        index = 256 * bank + 4 * random_range(0, 31) + (bank - lane + 4) % 4;
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          length = random_range(1, 100);
          send(lane, make_data(lane, index, length, random_range(0, min_int(20, length))));
        end
      end
      quiesce();
    end

    // clean rewrites of planted entries
    for (int i = 0; i < 32; i++) begin
      write_entry(planted[i % LANES][i], entry_action[128 + random_range(0, 15)]);
    end
    wait_replies();
    for (int i = 0; i < 32; i++) begin
      length = random_range(1, 200);
      send(i % LANES, make_data(i % LANES, planted[i % LANES][i], length, random_range(0, min_int(20, length))));
    end
    check_counters(0, LANES - 1, CNT_UNCORRECTABLE);
  endtask

  task automatic test_drops();
    byte_t row[ROW_BYTES];
    action_t action;
    action_t long_push;
    tx_packet packet;
    int lane;

    setup_tunnels(8, 24);
    action = tunnel_action(8, KIND_NONE, 1'b0, 1'b0, 1, 0, row);
    write_template(8, row);
    action.push = 7'd0;
    write_entry(100, action);                       // push 0
    action.push = 7'd20;
    write_entry(101, action);                       // runts
    long_push = action;
    long_push.push = 7'd97;
    write_raw(102, secded_encode(long_push));       // push above 96
    long_push.push = 7'd127;
    write_raw(103, secded_encode(long_push));
    write_raw(104, secded_encode(action) ^ 128'h3); // uncorrectable
    write_raw(105, secded_encode(action) ^ {1'b1, 126'h0, 1'b1});
    wait_replies();

    random_ready_all();
    for (int i = 0; i < 8; i++) begin
      lane = i % LANES;
      send(lane, make_data(lane, random_range(0, 23), random_range(1, 200), random_range(97, 127)));
      send(lane, make_data(lane, random_range(0, 23), 120, 0));
      send(lane, make_data(lane, random_range(0, 23), random_range(1, 95), 96));
      send(lane, make_data(lane, random_range(0, 23), 50, 51));
      send(lane, make_data(lane, 100, 40, 40));     // empty result
      send(lane, make_data(lane, 101, 40, 40));     // header only
      send(lane, make_data(lane, 100, 1, 0));
      send(lane, make_data(lane, 102, 100, 10));
      send(lane, make_data(lane, 103, 64, 0));
      send(lane, make_data(lane, 104, 70, 2));
      send(lane, make_data(lane, 105, 130, 14));
      send(lane, make_data(lane, random_range(0, 23), 96, 96));
      send(lane, make_data(lane, random_range(0, 23), 16383, 96));
    end
    check_counters();

    // request errors, each with a single cause
    action = entry_action[3];
    long_push = action;
    long_push.push = 7'(random_range(97, 127));
    for (int opcode = 0; opcode < 256; opcode += 17) begin
      if (opcode < OP_WRITE_ENTRY || opcode > OP_WRITE_RAW) begin
        send(0, make_request(opcode, 3, {8'h00, long_push}));
      end
    end
    send(0, make_request(8'h81, 3, {8'h00, long_push}));
    send(0, make_request(8'hFF, 3, {8'h00, long_push}));
    for (int length = 18; length < 34; length++) begin
      send(0, make_short_request(OP_WRITE_ENTRY + length % 4, length % 4 == 2 ? 2 : 3, {8'h00, action}, length));
    end
    send(0, make_request(OP_WRITE_ENTRY, 3, {8'(random_range(0, 255)), long_push}));
    long_push.push = 7'd127;
    send(0, make_request(OP_WRITE_ENTRY, 4, {8'h00, long_push}));
    send(0, make_request(OP_WRITE_ENTRY, 1024, {8'h00, action}));
    send(0, make_request(OP_WRITE_ENTRY, 16'hFFFF, {8'h00, action}));
    send(0, make_request(OP_WRITE_RAW, 1500, secded_encode(action)));
    send(0, make_request(OP_WRITE_TEMPLATE, 8 * 0 + 6, random_word()));
    send(0, make_request(OP_WRITE_TEMPLATE, 8 * 1 + 7, random_word()));
    send(0, make_request(OP_WRITE_TEMPLATE, 2048, random_word()));
    send(0, make_request(OP_WRITE_TEMPLATE, 16'hFFFF, random_word()));
    for (int address = 0; address < 70; address++) begin
      if (!(address < LANES * COUNTERS && counter_exists(address / COUNTERS, address % COUNTERS))) begin
        void'(read_counter(address / COUNTERS, address % COUNTERS, READ_ANY));
      end
    end
    send(0, make_request(OP_READ_COUNTER, 16'hFFFF, random_word()));
    // a request longer than one beat
    send(0, make_request(OP_READ_COUNTER, 2, random_word(), 130));
    wait_replies();

    // entries 3 and 4 kept their actions
    for (int i = 0; i < 8; i++) begin
      send(i % LANES, make_data(i % LANES, 3 + i % 2, random_range(20, 200), random_range(0, 20)));
    end

    // data packets that look like requests
    packet = make_data(0, 101, 12, 0);
    packet.tail = '{8'h88, 8'hB5, 8'h01, 8'h00};
    send(0, packet);
    packet = make_data(0, 101, 13, 0);
    packet.bytes[12] = 8'h88;
    packet.tail = '{8'hB5, 8'h01};
    send(0, packet);
    packet = make_data(0, 101, 80, 0);
    packet.bytes[12] = 8'h88;
    packet.bytes[13] = 8'hB6;
    send(0, packet);
    for (lane = 1; lane < LANES; lane++) begin
      packet = make_request(OP_WRITE_ENTRY, 5, {8'h00, long_push});
      packet.is_request = 1'b0;
      packet.meta = {$urandom, 1'($urandom), 7'd0, 14'(BEAT_BYTES), 10'd101};
      send(lane, packet);
    end
    check_counters();
  endtask

  task automatic test_reset();
    tx_packet packet;

    setup_tunnels(16, 48, 0, 1'b1);
    wait_replies();

    for (int round = 0; round < 3; round++) begin
      gap_percent = 20;
      gap_max = 4;
      random_ready_all();
      start_traffic(STYLE_RANDOM);
      cycles(round == 0 ? 1200 : random_range(300, 900));

      // a read and a write to a spare entry in flight
      void'(read_counter(1, CNT_IN_BYTES, READ_ANY));
      write_entry(900, entry_action[0]);
      cycles(random_range(0, 6));
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 1'b0;
      end
      reset_pulse(RESET_CYCLES);

      // offered in cycle B + 4 on every lane
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, make_data(lane, random_entry(), random_range(1, 200), random_range(0, 30)));
      end
      wait_out_of_reset();
      if (round == 0) begin
        check_counters();
      end else begin
        // counters from zero: only the reads on lane 0
        quiesce();
        for (int lane = 0; lane < LANES; lane++) begin
          for (int counter = 0; counter < COUNTERS; counter++) begin
            packet = read_counter(lane, counter, READ_EXACT);
            wait_reply(packet);
          end
        end
      end
    end

    // a reset with nothing in flight, and counters read right after it
    reset_pulse(RESET_CYCLES);
    wait_out_of_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        packet = read_counter(lane, counter, READ_EXACT);
        wait_reply(packet);
      end
    end
    random_ready_all();
    for (int i = 0; i < 40; i++) begin
      send(i % LANES, make_data(i % LANES, random_entry(), random_range(1, 300), random_range(0, 40)));
    end
    check_counters();
  endtask

  // Traffic on every lane with egr_ready high into a reset, and a beat
  // offered on every lane in every cycle of it, so that a port left open
  // while the logic behind it resets takes one.
  task automatic test_reset_ports();
    entry_pool.delete();
    setup_tunnels(8, 32);
    wait_replies();
    offer_in_reset = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_ready(lane, READY_HIGH);
      end
      gap_percent = 0;
      start_traffic(STYLE_RANDOM);
      cycles(random_range(100, 400));
      if (round % 2 == 1) begin
        void'(read_counter(random_range(0, LANES - 1), CNT_IN_PACKETS, READ_ANY));
        cycles(random_range(0, 3));
      end
      reset_pulse(RESET_CYCLES);
      wait_out_of_reset();
    end
    check_counters();
  endtask

  task automatic test_drain();
    byte_t row[ROW_BYTES];
    action_t action;
    action_t moved;
    tx_packet packet;
    int guard;
    int held_lane;
    int taken;
    int previous;
    int full;
    int count;
    int old_template;
    bit drained;

    held_lane = 2;
    action = tunnel_action(0, KIND_VXLAN, 1'b0, 1'b0, 1, 0, row);
    write_template(0, row);
    moved = tunnel_action(1, KIND_GRE, 1'b1, 1'b0, 1, 0, row);
    write_template(1, row);
    write_entry(7, action);
    write_template(2, row);
    moved.template_index = 8'd2;
    write_entry(8, moved);
    moved.template_index = 8'd1;
    wait_replies();
    entry_pool.push_back(7);

    // fill the held lane until it stops taking beats
    set_ready(held_lane, READY_LOW);
    for (int i = 0; i < 400; i++) begin
      send(held_lane, make_data(held_lane, 7, random_range(1, 64), 0));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != held_lane) begin
        send(lane, make_data(lane, 8, 100, 0));
      end
    end
    guard = 0;
    taken = -1;
    while (taken != int'(lanes[held_lane].beats_in)) begin
      taken = int'(lanes[held_lane].beats_in);
      cycles(60);
      guard++;
      if (guard > 50) begin
        fail("held lane kept taking beats");
      end
    end

    // repoint entry 7 at template 1
    write_entry(7, moved);
    wait_replies();
    for (int lane = 0; lane < LANES; lane++) begin
      packet = read_counter(lane, CNT_DRAINED, READ_VALUE, lane == held_lane ? 48'd0 : 48'd1);
      wait_reply(packet);
    end
    cycles(50);
    packet = read_counter(held_lane, CNT_DRAINED, READ_VALUE, 48'd0);
    wait_reply(packet);

    // The held lane's counters show only what crossed its ports.
    for (int counter = CNT_IN_PACKETS; counter <= CNT_OUT_BYTES; counter++) begin
      packet = read_counter(held_lane, counter, READ_EXACT);
      wait_reply(packet);
    end

    // release the lane; once everything accepted before the write has left, the lane reads 1
    set_ready(held_lane, READY_HIGH);
    guard = 0;
    while (lanes[held_lane].queue.size() > 0 || lanes[held_lane].current != null) begin
      cycles(1);
      guard++;
      if (guard > STUCK_CYCLES) begin
        fail("held lane did not drain");
      end
    end
    packet = read_counter(held_lane, CNT_DRAINED, READ_BIT);
    wait_reply(packet);
    quiesce();
    packet = read_counter(held_lane, CNT_DRAINED, READ_VALUE, 48'd1);
    wait_reply(packet);

    // template 0 is free: rewrite it and use it from entry 8
    action = tunnel_action(0, KIND_MPLS_UDP, 1'b0, 1'b1, 2, 0, row);
    write_template(0, row);
    write_entry(8, action);
    wait_replies();
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, make_data(lane, 8, 150, 0));
      send(lane, make_data(lane, 7, 150, 0));
    end
    check_counters();

    // HOLD SWEEP
    // The held lane takes k packets for entry 9, the entry moves to the other
    // of templates 3 and 4, and the old one is rewritten as soon as counter 9
    // reads 1 on every lane, while the held lane still holds its packets. Over
    // the range of k the lane has each number of open lookups at the write, so
    // a lane that reports itself drained too early sends a packet built from
    // the rewritten template.
    action = tunnel_action(3, KIND_VXLAN, 1'b0, 1'b0, 1, 0, row);
    write_template(3, row);
    random_row(row);
    write_template(4, row);
    write_entry(9, action);
    wait_replies();
    full = 0;
    for (int round = 0; round < 18; round++) begin
      count = round == 0 ? 100 : full - round;
      set_ready(held_lane, READY_LOW);
      taken = int'(lanes[held_lane].beats_in);
      for (int i = 0; i < count; i++) begin
        send(held_lane, make_data(held_lane, 9, 40, 0));
      end
      while (lanes[held_lane].queue.size() > 0 || lanes[held_lane].current != null) begin
        previous = int'(lanes[held_lane].beats_in);
        cycles(40);
        if (int'(lanes[held_lane].beats_in) == previous) begin
          break;
        end
      end
      if (round == 0) begin
        full = int'(lanes[held_lane].beats_in) - taken;
      end

      old_template = int'(action.template_index);
      action.template_index = 8'(7 - old_template);
      write_entry(9, action);
      wait_replies();
      poll_drained(held_lane, 3, drained);
      if (!drained) begin
        set_ready(held_lane, READY_HIGH);
      end
      wait_all_drained();
      random_row(row);
      write_template(old_template, row);
      wait_replies();
      quiesce();
    end
    $display("hold sweep: %0d packets fill the held lane", full);

    // Counter 9 of each lane but lane 0, whose held egress would keep the
    // replies back, reads 0 while the lane holds lookups from before a table
    // write and 1 once they have left.
    for (int lane = 1; lane < LANES; lane++) begin
      set_ready(lane, READY_LOW);
      for (int i = 0; i < 60; i++) begin
        send(lane, make_data(lane, 8, random_range(1, 64), 0));
      end
      cycles(200);
      write_entry(8, entry_action[8]);
      wait_replies();
      packet = read_counter(lane, CNT_DRAINED, READ_VALUE, 48'd0);
      wait_reply(packet);
      quiesce();
      packet = read_counter(lane, CNT_DRAINED, READ_VALUE, 48'd1);
      wait_reply(packet);
    end
    check_counters();
  endtask

  task automatic test_order();
    byte_t row[ROW_BYTES];
    action_t action;
    tx_packet packet;
    int after;

    setup_tunnels(4, 8);
    for (int t = 4; t < 16; t++) begin
      random_row(row);
      write_template(t, row);
    end
    wait_replies();

    traffic_style[1] = STYLE_RANDOM;
    traffic_style[2] = STYLE_RANDOM;
    traffic_on[1] = 1'b1;
    traffic_on[2] = 1'b1;
    gap_percent = 10;
    gap_max = 2;
    entry_pool.delete();
    entry_pool.push_back(0);
    entry_pool.push_back(1);
    set_ready(0, READY_HIGH);
    set_ready(1, READY_HIGH);
    set_ready(2, READY_RANDOM, 30);
    set_ready(3, READY_HIGH);

    for (int i = 0; i < 48; i++) begin
      // new fields, and every fourth time another template
      action = entry_action[0];
      action.vni = 24'($urandom);
      action.key = {8'($urandom), $urandom};
      if (i % 4 == 3) begin
        action = tunnel_action(4 + (i / 4) % 12, random_range(0, 5), chance(50), 1'b0, 2, 0, row);
        write_template(4 + (i / 4) % 12, row);
      end
      send(0, make_data(0, 0, random_range(60, 200), 0));
      write_entry(0, action);
      after = config_enqueued;
      // accepted in the cycle after the reply leaves, on lanes 0 and 3
      packet = make_data(0, 0, random_range(1, 200), random_range(0, 30));
      packet.after_replies = after;
      send(0, packet);
      packet = make_data(3, 0, random_range(1, 200), random_range(0, 30));
      packet.after_replies = after;
      send(3, packet);
      wait_replies();
      cycles(random_range(20, 60));
      if (i % 4 == 3) begin
        wait_all_drained();
      end
    end
    check_counters();
  endtask

  task automatic test_kinds();
    byte_t row[ROW_BYTES];
    action_t action;
    int entry;
    int lengths[14] = '{1, 2, 63, 64, 65, 127, 128, 129, 191, 192, 193, 500, 1000, 16383};
    int pops[7] = '{0, 1, 14, 63, 64, 95, 96};
    int sweep[$];
    int length;

    // every kind, label count and address family, and fields at the row's end
    entry = 0;
    for (int kind = 0; kind < 8; kind++) begin
      for (int variant = 0; variant < 4; variant++) begin
        action = tunnel_action(entry, kind > 5 ? KIND_VXLAN : kind, variant % 2 == 1, variant >= 2, 1 + variant % 2,
                               variant == 3 ? 96 : 0, row);
        if (kind > 5) begin
          action.kind = 3'(kind);
        end
        write_template(entry, row);
        write_entry(entry, action);
        entry_pool.push_back(entry);
        entry++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      random_row(row);
      write_template(entry, row);
      action = wild_action(entry);
      action.push = 7'd96;
      action.l3 = 7'(random_range(76, 100));
      action.l4 = 7'(random_range(80, 100));
      action.flags[1:0] = 2'(i % 4);
      write_entry(entry, action);
      entry_pool.push_back(entry);
      entry++;
    end

    // UDP tunnels at every offset T from 0 to 95 under a 96-byte push, so that
    // each byte of the row takes each half of the UDP length on every lane
    for (int t = 0; t < 4; t++) begin
      random_row(row);
      write_template(entry + t, row);
    end
    for (int offset = 0; offset < MAX_PUSH; offset++) begin
      action = wild_action(entry + offset % 4);
      action.push = 7'(MAX_PUSH);
      action.kind = 3'(offset % 2 == 0 ? KIND_VXLAN : KIND_MPLS_UDP);
      action.l4 = 7'(offset);
      write_entry(entry + offset, action);
      sweep.push_back(entry + offset);
    end
    wait_replies();

    random_ready_all();
    foreach (entry_pool[i]) begin
      for (int j = 0; j < 6; j++) begin
        send((i + j) % LANES, make_data(0, entry_pool[i], random_range(1, 400), random_range(0, 96)));
      end
    end
    foreach (sweep[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        length = random_range(1, 120);
        send(lane, make_data(lane, sweep[i], length, random_range(0, min_int(length, 96))));
      end
    end

    // IPv4 total lengths of 4,096 and more under checksums in view, so that
    // the upper length bits reach the checksum adders
    foreach (sweep[i]) begin
      action = entry_action[sweep[i]];
      if (action.flags[1:0] == 2'b10 && action.l3 <= 7'd76) begin
        length = chance(50) ? random_range(4200, 8000) : random_range(12400, 16300);
        send(i % LANES, make_data(i % LANES, sweep[i], length, random_range(0, 96)));
      end
    end
    foreach (lengths[i]) begin
      foreach (pops[j]) begin
        if (pops[j] <= lengths[i]) begin
          send((i + j) % LANES, make_data(0, random_entry(), lengths[i], pops[j]));
        end
      end
    end
    quiesce();

    // short packets under long headers at full rate, so that the egress
    // stays busy and every packet waits for the one ahead
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
      for (int i = 0; i < 150; i++) begin
        length = random_range(1, 160);
        send(lane, make_data(lane, entry_pool[32 + random_range(0, 15)], length, random_range(0, min_int(length - 1, 96))));
      end
    end
    check_counters();
  endtask

  // Traffic of one style under egr_ready bursts, watched for its rate from
  // 100 cycles on.
  task automatic watch_bursts(int style, int watched);
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_BURSTS);
      traffic_style[lane] = style;
      traffic_on[lane] = 1'b1;
    end
    cycles(100);
    watch_rate(1'b1);
    cycles(watched);
    watch_rate(1'b0);
    quiesce();
  endtask

  // Entries 0 to 11 carry pushes of 64 to 96 (entry 0 the reference 74),
  // entries 12 to 14 pushes of 64, 0 and 20, entries 15 to 18 pushes of up
  // to 64 for one-beat packets.
  task automatic test_rate();
    byte_t row[ROW_BYTES];
    action_t action;
    int push;
    int lengths[LANES];
    int pops[LANES];
    int beats;
    int entry;
    // packets that bring one or two more ingress beats than they send
    int lean_entry[LANES] = '{12, 0, 13, 14};
    int lean_pop[LANES] = '{96, 96, 96, 90};
    int lean_length[LANES] = '{458, 468, 458, 453};

    for (int e = 0; e < 19; e++) begin
      case (e)
        0: push = 74;
        12: push = 64;
        13: push = 0;
        14: push = 20;
        15, 16, 17, 18: push = 16 * (e - 14);
        default: push = random_range(64, 96);
      endcase
      action = tunnel_action(e, e < 13 ? KIND_VXLAN : KIND_NONE, 1'b0, 1'b0, 1, 0, row);
      action.push = 7'(push);
      write_template(e, row);
      write_entry(e, action);
    end
    wait_replies();
    entry_pool.delete();
    for (int e = 0; e < 12; e++) begin
      entry_pool.push_back(e);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      set_ready(lane, READY_HIGH);
    end

    // STEADY SHAPES
    // Ten packets of one shape back to back leave one every beats cycles, the
    // first shape being the 1,500-byte packet with pop 50 under push 74.
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry = 4 * round + lane;
        if (entry == 0) begin
          lengths[lane] = 1500;
          pops[lane] = 50;
        end else begin
          long_shape(int'(entry_action[entry].push), round == 2, 12, 24, lengths[lane], pops[lane]);
        end
        lanes[lane].out_edges.delete();
        for (int i = 0; i < 10; i++) begin
          send(lane, make_data(lane, entry, lengths[lane], pops[lane]));
        end
      end
      quiesce();
      for (int lane = 0; lane < LANES; lane++) begin
        entry = 4 * round + lane;
        beats = (lengths[lane] + BEAT_BYTES - 1) / BEAT_BYTES;
        $display("lane %0d: push %0d pop %0d length %0d, %0d beats each way, %0d cycles for the last 8 packets",
                 lane, entry_action[entry].push, pops[lane], lengths[lane], beats,
                 lanes[lane].out_edges[9] - lanes[lane].out_edges[1]);
        for (int i = 2; i < 10; i++) begin
          if (lanes[lane].out_edges[i] - lanes[lane].out_edges[i - 1] != beats) begin
            fail($sformatf("lane %0d sent packet %0d of push %0d pop %0d length %0d %0d cycles after the one before, not %0d",
                           lane, i, entry_action[entry].push, pops[lane], lengths[lane],
                           lanes[lane].out_edges[i] - lanes[lane].out_edges[i - 1], beats));
          end
        end
      end
    end

    // REFILL
    // The egress stops for 20 cycles under 1,500-byte packets with pop 50,
    // and the lean packet behind them arrives while the lane refills.
    for (int offset = 4; offset <= 44; offset += 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 6; i++) begin
          if (i == 2) begin
            send(lane, make_data(lane, lean_entry[lane], lean_length[lane], lean_pop[lane]));
          end else begin
            send(lane, make_data(lane, 0, 1500, 50));
          end
        end
      end
      watch_rate(1'b1);
      cycles(offset);
      for (int lane = 0; lane < LANES; lane++) begin
        set_ready(lane, READY_LOW);
      end
      cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        set_ready(lane, READY_HIGH);
      end
      quiesce();
      watch_rate(1'b0);
    end

    // RANDOM STALLS
    watch_bursts(STYLE_LONG, 2000);

    // One-beat packets refill after stalls with a lookup in every cycle.
    entry_pool.delete();
    for (int e = 15; e < 19; e++) begin
      entry_pool.push_back(e);
    end
    watch_bursts(STYLE_ONE_BEAT, 1000);
    check_counters(0, LANES - 1, CNT_DROPS);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR no +period_ns");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 60000;
    end
    void'($urandom(seed));
    half_period_ns = period_ns / 2.0;

    model = new();
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = new();
      lanes[lane].ready_mode = READY_HIGH;
      traffic_on[lane] = 1'b0;
      traffic_style[lane] = STYLE_RANDOM;
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_version[i] = 0;
      entry_known[i] = 1'b0;
    end
    for (int t = 0; t < TEMPLATES; t++) begin
      template_known[t] = 1'b0;
    end

    fork
      forever begin
        #(half_period_ns) clk = ~clk;
      end
      begin
        #(real'(max_cycles) * period_ns);
        fail($sformatf("watchdog after %0d cycles", max_cycles));
      end
      feed_traffic();
    join_none

    // Requests queued during the power-up reset are offered in cycle B + 4.
    @(negedge clk);

    // +test may name several tests, separated by commas, run in turn.
    begin
      string name;
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(first, i - 1);
          first = i + 1;
          case (name)
            "workload": test_workload();
            "random": test_random();
            "gaps": test_gaps();
            "one_beat": test_one_beat();
            "config": begin
              test_config_load();
              test_requests();
            end
            "requests": test_requests();
            "ecc": test_ecc();
            "drops": test_drops();
            "reset": begin
              test_reset();
              test_reset_ports();
            end
            "reset_ports": test_reset_ports();
            "drain": test_drain();
            "order": test_order();
            "kinds": test_kinds();
            "rate": test_rate();
            default: fail($sformatf("unknown test %s", name));
          endcase
        end
      end
    end

    quiesce();
    if (replies.size() != 0 || pending_writes.size() != 0) begin
      fail("requests without a reply");
    end
    $display("%s: %0d packets and %0d replies checked, %0d drops, %0d latencies checked",
             test_name, data_checked, replies_checked, drops_seen, latency_checked);
    $display("largest latency of a packet that found its lane empty: %0d cycles over %0d packets",
             max_empty_latency, empty_packets);
    if (config_convention >= 0) begin
      $display("counter 7 read %s the request that reads it", config_convention == 0 ? "includes" : "excludes");
    end
    $display("%0d cycles", edge_count);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

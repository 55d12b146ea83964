package encap_model_pkg;

  localparam int LANES = encap_pkg::LANES;
  localparam int BEAT_BYTES = 64;
  localparam int ROW_BYTES = 96;
  localparam int MAX_PUSH = 96;
  localparam int MAX_POP = 96;
  localparam int TABLE_ENTRIES = 1024;
  localparam int TEMPLATES = 256;
  localparam int TEMPLATE_WORDS = 6;
  localparam int COUNTERS = 16;
  localparam logic [15:0] CONFIG_ETHERTYPE = 16'h88B5;

  // Lookup status
  localparam int STATUS_CLEAN = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;

  // Configuration opcodes and reply status
  localparam int OP_WRITE_ENTRY = 1;
  localparam int OP_WRITE_TEMPLATE = 2;
  localparam int OP_READ_COUNTER = 3;
  localparam int OP_WRITE_RAW = 4;

  localparam int REPLY_DONE = 0;
  localparam int REPLY_BAD_OPCODE = 1;
  localparam int REPLY_SHORT = 2;
  localparam int REPLY_PUSH_TOO_LONG = 3;
  localparam int REPLY_BAD_ADDRESS = 4;

  // Counter numbers
  localparam int CNT_IN_PACKETS = 0;
  localparam int CNT_IN_BYTES = 1;
  localparam int CNT_OUT_PACKETS = 2;
  localparam int CNT_OUT_BYTES = 3;
  localparam int CNT_DROPS = 4;
  localparam int CNT_CORRECTED = 5;
  localparam int CNT_UNCORRECTABLE = 6;
  localparam int CNT_CONFIG = 7;
  localparam int CNT_ERROR_REPLIES = 8;
  localparam int CNT_DRAINED = 9;

  // Tunnel kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_VXLAN = 1;
  localparam int KIND_GRE = 2;
  localparam int KIND_MPLS_UDP = 3;
  localparam int KIND_MPLS_GRE = 4;
  localparam int KIND_MPLS_ETH = 5;

  // Action flags
  localparam int FLAG_IPV6 = 0;
  localparam int FLAG_L3 = 1;
  localparam int FLAG_LABEL1 = 2;

  typedef logic [7:0] byte_t;

  typedef struct packed {
    logic [23:0] flags;
    logic [39:0] key;
    logic [23:0] vni;
    logic [6:0]  l4;
    logic [6:0]  l3;
    logic [2:0]  kind;
    logic [6:0]  push;
    logic [7:0]  template_index;
  } action_t;

  // SEC-DED CODE

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int log2_floor(int value);
    int result = 0;
    while ((value >> (result + 1)) != 0) begin
      result++;
    end
    return result;
  endfunction

  // Action bit held at a code position that is not a power of two.
  function automatic int data_bit_of_position(int position);
    return position - log2_floor(position) - 2;
  endfunction

  function automatic logic [127:0] secded_encode(logic [119:0] action);
    logic [127:0] word;
    logic [6:0] check;

    check = '0;
    for (int position = 1; position < 128; position++) begin
      if (!is_power_of_two(position) && action[data_bit_of_position(position)]) begin
        for (int k = 0; k < 7; k++) begin
          if (position[k]) begin
            check[k] = ~check[k];
          end
        end
      end
    end

    word[119:0] = action;
    word[126:120] = check;
    word[127] = ^{action, check};
    return word;
  endfunction

  function automatic void secded_decode(input logic [127:0] word, output int status,
                                        output logic [119:0] action);
    int syndrome;
    logic parity;
    logic bit_value;

    syndrome = 0;
    for (int position = 1; position < 128; position++) begin
      if (is_power_of_two(position)) begin
        bit_value = word[120 + log2_floor(position)];
      end else begin
        bit_value = word[data_bit_of_position(position)];
      end
      if (bit_value) begin
        syndrome ^= position;
      end
    end
    parity = ^word;

    action = word[119:0];
    if (parity) begin
      status = STATUS_CORRECTED;
      if (syndrome != 0 && !is_power_of_two(syndrome)) begin
        action[data_bit_of_position(syndrome)] = ~action[data_bit_of_position(syndrome)];
      end
    end else if (syndrome != 0) begin
      status = STATUS_UNCORRECTABLE;
    end else begin
      status = STATUS_CLEAN;
    end
  endfunction

  // FLOW HASH

  function automatic logic [15:0] flow_hash(byte_t packet[], int start);
    logic [15:0] hash;
    logic [15:0] word;
    byte_t upper;
    byte_t lower;
    int rotate;

    hash = '0;
    for (int i = 0; i < 32; i++) begin
      upper = (start + 2 * i < packet.size()) ? packet[start + 2 * i] : 8'h00;
      lower = (start + 2 * i + 1 < packet.size()) ? packet[start + 2 * i + 1] : 8'h00;
      word = {upper, lower};
      rotate = i % 16;
      hash ^= (word << rotate) | (word >> (16 - rotate));
    end
    return hash;
  endfunction

  // PACKET PROCESSING

  class outcome;
    bit drop;
    int status;           // lookup status of the action used
    int version;          // table write that produced the action
    action_t action;
    byte_t data[];
  endclass

  class header_row;
    byte_t bytes[ROW_BYTES];

    function void put8(int offset, byte_t value);
      if (offset >= 0 && offset < ROW_BYTES) begin
        bytes[offset] = value;
      end
    endfunction

    function void put16(int offset, logic [15:0] value);
      put8(offset, value[15:8]);
      put8(offset + 1, value[7:0]);
    endfunction

    function void put24(int offset, logic [23:0] value);
      put8(offset, value[23:16]);
      put8(offset + 1, value[15:8]);
      put8(offset + 2, value[7:0]);
    endfunction

    function void put32(int offset, logic [31:0] value);
      put16(offset, value[31:16]);
      put16(offset + 2, value[15:0]);
    endfunction

    // The label fills the upper 20 bits, traffic class, S and TTL stay.
    function void put_label(int offset, logic [19:0] label);
      put8(offset, label[19:12]);
      put8(offset + 1, label[11:4]);
      if (offset + 2 < ROW_BYTES) begin
        put8(offset + 2, {label[3:0], bytes[offset + 2][3:0]});
      end
    endfunction

    function byte_t get8(int offset);
      return (offset >= 0 && offset < ROW_BYTES) ? bytes[offset] : 8'h00;
    endfunction

    function logic [15:0] ipv4_checksum(int l3);
      logic [31:0] sum;

      sum = '0;
      for (int i = 0; i < 10; i++) begin
        if (i != 5) begin
          sum += {get8(l3 + 2 * i), get8(l3 + 2 * i + 1)};
        end
      end
      while (sum[31:16] != 0) begin
        sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
      end
      return ~sum[15:0];
    endfunction
  endclass

  function automatic bit drops_before_lookup(int length, int pop);
    return pop > MAX_POP || pop > length;
  endfunction

  function automatic outcome encapsulate(byte_t packet[], int pop, logic [127:0] word,
                                         byte_t template_bytes[ROW_BYTES]);
    outcome result;
    header_row row;
    logic [119:0] action_bits;
    action_t action;
    int status;
    int length;
    int push;
    int new_length;
    int l3;
    int tunnel;
    logic [15:0] source_port;

    result = new();
    secded_decode(word, status, action_bits);
    action = action_t'(action_bits);
    result.status = status;
    result.action = action;

    length = packet.size();
    push = int'(action.push);
    if (pop > MAX_POP || pop > length || (pop == length && push == 0) || push > MAX_PUSH
        || status == STATUS_UNCORRECTABLE) begin
      result.drop = 1'b1;
      return result;
    end
    result.drop = 1'b0;

    row = new();
    row.bytes = template_bytes;
    new_length = length - pop + push;
    l3 = int'(action.l3);
    tunnel = int'(action.l4);
    source_port = 16'hC000 | {2'b00, flow_hash(packet, pop) & 16'h3FFF};

    // L3 length
    if (action.flags[FLAG_L3]) begin
      if (action.flags[FLAG_IPV6]) begin
        row.put16(l3 + 4, 16'(new_length - l3 - 40));
      end else begin
        row.put16(l3 + 2, 16'(new_length - l3));
      end
    end

    // Tunnel fields
    case (int'(action.kind))
      KIND_VXLAN: begin
        row.put16(tunnel, source_port);
        row.put16(tunnel + 4, 16'(new_length - tunnel));
        row.put24(tunnel + 12, action.vni);
      end
      KIND_GRE: begin
        row.put32(tunnel + 4, action.key[31:0]);
      end
      KIND_MPLS_UDP: begin
        row.put16(tunnel, source_port);
        row.put16(tunnel + 4, 16'(new_length - tunnel));
        row.put_label(tunnel + 8, action.key[39:20]);
        if (action.flags[FLAG_LABEL1]) begin
          row.put_label(tunnel + 12, action.key[19:0]);
        end
      end
      KIND_MPLS_GRE: begin
        row.put_label(tunnel + 4, action.key[39:20]);
        if (action.flags[FLAG_LABEL1]) begin
          row.put_label(tunnel + 8, action.key[19:0]);
        end
      end
      KIND_MPLS_ETH: begin
        row.put_label(tunnel, action.key[39:20]);
        if (action.flags[FLAG_LABEL1]) begin
          row.put_label(tunnel + 4, action.key[19:0]);
        end
      end
      default: begin
      end
    endcase

    // IPv4 checksum last
    if (action.flags[FLAG_L3] && !action.flags[FLAG_IPV6]) begin
      row.put16(l3 + 10, row.ipv4_checksum(l3));
    end

    result.data = new[new_length];
    for (int i = 0; i < push; i++) begin
      result.data[i] = row.bytes[i];
    end
    for (int i = pop; i < length; i++) begin
      result.data[push + i - pop] = packet[i];
    end
    return result;
  endfunction

  // CONFIGURATION REQUESTS

  function automatic bit is_config_beat(byte_t beat[BEAT_BYTES], int marked);
    return marked >= 14 && beat[12] == CONFIG_ETHERTYPE[15:8] && beat[13] == CONFIG_ETHERTYPE[7:0];
  endfunction

  function automatic bit counter_exists(int lane, int counter);
    if (lane == 0) begin
      return counter <= CNT_DRAINED;
    end
    return counter <= CNT_UNCORRECTABLE || counter == CNT_DRAINED;
  endfunction

  class config_reply;
    int opcode;
    int tag;
    int address;
    logic [127:0] data;
    int status;
    bit marked_opcode;    // request keep covered the field
    bit marked_tag;
    bit marked_address;
    byte_t bytes[BEAT_BYTES];
    logic [BEAT_BYTES-1:0] check_mask;

    // effect, for status 0
    bit table_write;
    int table_index;
    logic [127:0] table_word;
    bit template_write;
    int template_index;
    int template_word;
    bit counter_read;
    int counter_lane;
    int counter_index;

    function void set_counter_value(logic [47:0] value);
      logic [127:0] field;
      field = {80'h0, value};
      for (int i = 0; i < 16; i++) begin
        bytes[18 + i] = field[127 - 8 * i -: 8];
      end
    endfunction
  endclass

  // Decodes the first beat of a request with its keep count. The reply's
  // data field is the request's for writes, and the caller fills in the
  // counter value for reads.
  function automatic config_reply decode_request(byte_t beat[BEAT_BYTES], int marked);
    config_reply reply;
    logic [127:0] data;
    action_t action;
    bit data_checked;

    reply = new();
    reply.opcode = int'(beat[14]);
    reply.tag = int'(beat[15]);
    reply.address = int'({beat[16], beat[17]});
    for (int i = 0; i < 16; i++) begin
      data[127 - 8 * i -: 8] = beat[18 + i];
    end
    reply.data = data;
    reply.marked_opcode = marked > 14;
    reply.marked_tag = marked > 15;
    reply.marked_address = marked > 17;
    action = action_t'(data[119:0]);

    // Causes in the order of the status table. No request that the testbench
    // sends has more than one.
    if (reply.opcode < OP_WRITE_ENTRY || reply.opcode > OP_WRITE_RAW) begin
      reply.status = REPLY_BAD_OPCODE;
    end else if (marked < 34) begin
      reply.status = REPLY_SHORT;
    end else if (reply.opcode == OP_WRITE_ENTRY && int'(action.push) > MAX_PUSH) begin
      reply.status = REPLY_PUSH_TOO_LONG;
    end else begin
      reply.status = REPLY_DONE;
      case (reply.opcode)
        OP_WRITE_ENTRY, OP_WRITE_RAW: begin
          if (reply.address >= TABLE_ENTRIES) begin
            reply.status = REPLY_BAD_ADDRESS;
          end
        end
        OP_WRITE_TEMPLATE: begin
          if (reply.address >= TEMPLATES * 8 || reply.address % 8 >= TEMPLATE_WORDS) begin
            reply.status = REPLY_BAD_ADDRESS;
          end
        end
        default: begin
          if (reply.address >= LANES * COUNTERS
              || !counter_exists(reply.address / COUNTERS, reply.address % COUNTERS)) begin
            reply.status = REPLY_BAD_ADDRESS;
          end
        end
      endcase
    end

    if (reply.status == REPLY_DONE) begin
      case (reply.opcode)
        OP_WRITE_ENTRY: begin
          reply.table_write = 1'b1;
          reply.table_index = reply.address;
          reply.table_word = secded_encode(data[119:0]);
        end
        OP_WRITE_RAW: begin
          reply.table_write = 1'b1;
          reply.table_index = reply.address;
          reply.table_word = data;
        end
        OP_WRITE_TEMPLATE: begin
          reply.template_write = 1'b1;
          reply.template_index = reply.address / 8;
          reply.template_word = reply.address % 8;
        end
        default: begin
          reply.counter_read = 1'b1;
          reply.counter_lane = reply.address / COUNTERS;
          reply.counter_index = reply.address % COUNTERS;
        end
      endcase
    end

    // Reply frame
    for (int i = 0; i < 6; i++) begin
      reply.bytes[i] = beat[6 + i];
      reply.bytes[6 + i] = beat[i];
    end
    reply.bytes[12] = CONFIG_ETHERTYPE[15:8];
    reply.bytes[13] = CONFIG_ETHERTYPE[7:0];
    reply.bytes[14] = beat[14] | 8'h80;
    reply.bytes[15] = beat[15];
    reply.bytes[16] = beat[16];
    reply.bytes[17] = beat[17];
    for (int i = 18; i < 34; i++) begin
      reply.bytes[i] = beat[i];
    end
    reply.bytes[34] = 8'(reply.status);
    for (int i = 35; i < BEAT_BYTES; i++) begin
      reply.bytes[i] = 8'h00;
    end
    if (reply.counter_read) begin
      reply.set_counter_value('0);
    end

    // A write reply echoes its data, a read reply carries the counter.
    // What a rejected read or a bad opcode returns is not specified.
    data_checked = reply.status == REPLY_DONE
                   || ((reply.status == REPLY_PUSH_TOO_LONG || reply.status == REPLY_BAD_ADDRESS)
                       && reply.opcode != OP_READ_COUNTER);
    reply.check_mask = '1;
    if (!reply.marked_opcode) begin
      reply.check_mask[14] = 1'b0;
    end
    if (!reply.marked_tag) begin
      reply.check_mask[15] = 1'b0;
    end
    if (!reply.marked_address) begin
      reply.check_mask[17:16] = 2'b00;
    end
    if (!data_checked) begin
      reply.check_mask[33:18] = '0;
    end
    return reply;
  endfunction

  // MODEL STATE

  class encap_model;
    logic [127:0] table_word[TABLE_ENTRIES];
    byte_t templates[TEMPLATES][ROW_BYTES];
    logic [47:0] counter[LANES][COUNTERS];

    function new();
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_word[i] = '0;
      end
      for (int t = 0; t < TEMPLATES; t++) begin
        for (int b = 0; b < ROW_BYTES; b++) begin
          templates[t][b] = 8'h00;
        end
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          counter[lane][c] = '0;
        end
        counter[lane][CNT_DRAINED] = 48'd1;
      end
    endfunction

    function void count(int lane, int index, int amount);
      counter[lane][index] = counter[lane][index] + 48'(amount);
    endfunction

    function void write_template_word(int template_index, int word, logic [127:0] data);
      for (int i = 0; i < 16; i++) begin
        templates[template_index][16 * word + i] = data[127 - 8 * i -: 8];
      end
    endfunction

    function outcome process(byte_t packet[], int pop, logic [127:0] word);
      return encapsulate(packet, pop, word, templates[action_template(word)]);
    endfunction

    // Template of the corrected action, which a single error can move.
    function int action_template(logic [127:0] word);
      int status;
      logic [119:0] action;
      secded_decode(word, status, action);
      return int'(action[7:0]);
    endfunction
  endclass

endpackage

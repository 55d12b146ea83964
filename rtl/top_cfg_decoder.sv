// Configuration decoder on lane 0: diverts configuration packets, issues writes and counter reads.
module top_cfg_decoder
  import encap_pkg::*;
#(
  localparam int REQUEST_BYTES = 34,    // bytes 0 to 33 carry the request
  localparam int CHECK_CYCLES = 6       // last request beat to the counter read
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          head_valid,
  output logic                          head_ready,
  input  logic [REQUEST_BYTES*8-1:0]    head_data,
  input  logic [REQUEST_BYTES-1:0]      head_keep,
  input  logic                          head_last,
  input  logic                          head_config,
  output logic                          lane_valid,
  input  logic                          lane_ready,
  output logic                          ingress_hold,

  output logic                          cfg_hold,
  output logic                          lane_wr_valid,
  output logic                          table_wr_valid,
  output logic                          wr_raw,
  output logic [TEMPLATE_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]          wr_data,

  output logic [$clog2(LANES)-1:0]      read_lane,
  output logic [3:0]                    read_counter,
  input  logic [COUNTER_BITS-1:0]       read_value,
  output logic                          config_packet,
  output logic                          error_reply,

  output logic                          reply_valid,
  input  logic                          reply_ready,
  output logic [47:0]                   reply_first_mac,
  output logic [47:0]                   reply_second_mac,
  output logic [7:0]                    reply_opcode,
  output logic [7:0]                    reply_tag,
  output logic [15:0]                   reply_address,
  output logic [WORD_BITS-1:0]          reply_data,
  output logic [2:0]                    reply_status
);

  localparam logic [7:0] OP_WRITE_ENTRY = 8'd1;
  localparam logic [7:0] OP_WRITE_TEMPLATE = 8'd2;
  localparam logic [7:0] OP_READ_COUNTER = 8'd3;
  localparam logic [7:0] OP_WRITE_RAW = 8'd4;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_SHORT = 3'd2;
  localparam logic [2:0] STATUS_PUSH_LONG = 3'd3;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    CHECK,
    EXECUTE,
    WAIT,
    REPLY
  } state_t;

  state_t state;
  state_t next_state;
  logic [3:0] wait_count;

  logic at_start;
  logic divert;
  logic head_is_config;
  logic head_transfer;
  logic capture;
  logic capture_clk;

  logic [47:0]          request_first_mac;
  logic [47:0]          request_second_mac;
  logic [7:0]           request_opcode;
  logic [7:0]           request_tag;
  logic [15:0]          request_address;
  logic [WORD_BITS-1:0] request_data;
  logic                 request_short;
  logic [WORD_BITS-1:0] head_word;

  logic                     table_op;
  logic                     raw_op;
  logic                     template_op;
  logic                     read_op;
  logic                     address_ok;
  logic [2:0]               status;
  logic [2:0]               next_status;
  logic [COUNTER_BITS-1:0]  read_data;

  // PACKET DIVERSION
  assign head_is_config = at_start ? head_config : divert;
  assign lane_valid = head_valid && !head_is_config;
  assign head_ready = head_is_config ? (!at_start || state == IDLE) : lane_ready;
  assign head_transfer = head_valid && head_ready;
  assign capture = head_valid && at_start && head_config && state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      divert <= 1'b0;
    end else if (head_transfer) begin
      at_start <= head_last;
      divert <= head_is_config && !head_last;
    end
  end

  // REQUEST CAPTURE
  for (genvar j = 0; j < WORD_BITS / 8; j++) begin : g_word
    assign head_word[WORD_BITS-1-8*j -: 8] = head_data[8*(18+j) +: 8];
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_first_mac <= head_data[47:0];
    request_second_mac <= head_data[95:48];
    request_opcode <= head_data[119:112];
    request_tag <= head_data[127:120];
    request_address <= {head_data[135:128], head_data[143:136]};
    request_data <= head_word;
    request_short <= !(&head_keep);
  end

  // STATUS
  assign table_op = request_opcode == OP_WRITE_ENTRY || request_opcode == OP_WRITE_RAW;
  assign raw_op = request_opcode == OP_WRITE_RAW;
  assign template_op = request_opcode == OP_WRITE_TEMPLATE;
  assign read_op = request_opcode == OP_READ_COUNTER;

  always_comb begin
    address_ok = 1'b0;
    case (request_opcode)
      OP_WRITE_ENTRY,
      OP_WRITE_RAW: address_ok = request_address < 16'(TABLE_ENTRIES);
      OP_WRITE_TEMPLATE: address_ok = request_address < 16'(TEMPLATES * 8) && request_address[2:0] < 3'(TEMPLATE_WORDS);
      OP_READ_COUNTER: address_ok = request_address[15:4] < 12'(LANES)
                                    && request_address[3:0] <= 4'd9
                                    && (request_address[15:4] == '0 || (request_address[3:0] != 4'd7 && request_address[3:0] != 4'd8));
      default: address_ok = 1'b0;
    endcase
  end

  always_comb begin
    if (!(table_op || template_op || read_op)) begin
      next_status = STATUS_BAD_OPCODE;
    end else if (request_short) begin
      next_status = STATUS_SHORT;
    end else if (request_opcode == OP_WRITE_ENTRY && request_data[ACT_PUSH_LSB +: 7] > 7'(MAX_HEADER_BYTES)) begin
      next_status = STATUS_PUSH_LONG;
    end else if (!address_ok) begin
      next_status = STATUS_BAD_ADDRESS;
    end else begin
      next_status = STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    status <= next_status;
  end

  // SEQUENCE
  // CHECK lasts until the last beat of the request has reached lane 0's
  // ingress counters (four cycles) and come back through the read pipeline
  // (three cycles), so that a read includes the request itself.
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (capture) begin
          next_state = head_last ? CHECK : DISCARD;
        end
      end
      DISCARD: begin
        if (head_valid && head_last) begin
          next_state = CHECK;
        end
      end
      CHECK: begin
        if (wait_count == 4'(CHECK_CYCLES - 1)) begin
          next_state = EXECUTE;
        end
      end
      EXECUTE: begin
        if (status == STATUS_DONE && (table_op || template_op)) begin
          next_state = WAIT;
        end else begin
          next_state = REPLY;
        end
      end
      WAIT: begin
        if (wait_count == 4'(CFG_WRITE_SPACING - 1)) begin
          next_state = REPLY;
        end
      end
      default: begin
        if (reply_ready) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  // Lane 0's pin takes no new packet while a request is carried out, so that
  // none is taken in behind a configuration packet that has to wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      ingress_hold <= 1'b0;
    end else begin
      state <= next_state;
      wait_count <= next_state == state ? wait_count + 4'd1 : 4'd0;
      ingress_hold <= next_state != IDLE && next_state != DISCARD;
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_packet <= 1'b0;
      error_reply <= 1'b0;
    end else begin
      config_packet <= capture;
      error_reply <= state == EXECUTE && status != STATUS_DONE;
    end
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
      table_wr_valid <= 1'b0;
      lane_wr_valid <= 1'b0;
    end else begin
      cfg_hold <= state == EXECUTE && status == STATUS_DONE && table_op;
      table_wr_valid <= cfg_hold;
      lane_wr_valid <= state == EXECUTE && status == STATUS_DONE && template_op;
    end
  end

  assign wr_raw = raw_op;
  assign wr_addr = request_address[TEMPLATE_ADDR_BITS-1:0];
  assign wr_data = request_data;

  // COUNTER READ
  assign read_lane = request_address[4 +: $clog2(LANES)];
  assign read_counter = request_address[3:0];

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data <= status == STATUS_DONE ? read_value : '0;
    end
  end

  // REPLY
  assign reply_valid = state == REPLY;
  assign reply_first_mac = request_second_mac;
  assign reply_second_mac = request_first_mac;
  assign reply_opcode = request_opcode | 8'h80;
  assign reply_tag = request_tag;
  assign reply_address = request_address;
  assign reply_data = read_op ? WORD_BITS'(read_data) : request_data;
  assign reply_status = status;

endmodule

// Per-lane counter banks in the south strip and their pipelined read.
module top_counters
  import encap_pkg::*;
(
  input  logic                                   clk,
  input  logic [LANES-1:0]                       rst_n,           // one copy a bank

  input  logic [LANES-1:0]                       ingress_packet,
  input  logic [LANES*($clog2(KEEP_BITS)+1)-1:0] ingress_bytes,
  input  logic [LANES-1:0]                       egress_packet,
  input  logic [LANES*($clog2(KEEP_BITS)+1)-1:0] egress_bytes,
  input  logic [LANES-1:0]                       drop,
  input  logic [LANES-1:0]                       rsp_valid,
  input  logic [2*LANES-1:0]                     rsp_status,
  input  logic [LANES-1:0]                       drained,
  input  logic                                   config_packet,
  input  logic                                   error_reply,

  input  logic [$clog2(LANES)-1:0]               read_lane,
  input  logic [4*LANES-1:0]                     read_counter,    // one copy a lane
  output logic [COUNTER_BITS-1:0]                read_value       // counts of two cycles earlier
);

  localparam int COUNT_WIDTH = $clog2(KEEP_BITS) + 1;
  localparam int LANE_COUNTERS = 7;

  logic [LANES-1:0]        bank_reset_n;
  logic [LANES-1:0]        ingress_packet_event;
  logic [COUNT_WIDTH-1:0]  ingress_bytes_event [LANES];
  logic [LANES-1:0]        egress_packet_event;
  logic [COUNT_WIDTH-1:0]  egress_bytes_event [LANES];
  logic [LANES-1:0]        status_valid;
  logic [1:0]              status_code [LANES];
  logic [LANES-1:0]        drop_event;
  logic [LANES-1:0]        corrected_event;
  logic [LANES-1:0]        uncorrectable_event;
  logic [LANES-1:0]        drained_state;
  logic                    config_event;
  logic                    error_event;

  logic [COUNTER_BITS-1:0] count [LANES][LANE_COUNTERS];
  logic [COUNTER_BITS-1:0] config_count;
  logic [COUNTER_BITS-1:0] error_count;

  logic [3:0]              bank_counter [LANES];
  logic [COUNTER_BITS-1:0] bank_value [LANES];
  logic [$clog2(LANES)-1:0] select_lane;

  // BANK RESET
  // The south strip's reset copy also serves the egress skids, so each bank
  // takes a copy of its own beside it. Counters leave reset a cycle later.
  always_ff @(posedge clk) begin
    bank_reset_n <= rst_n;
  end

  // EVENT REGISTERS
  // Every event comes from a pin or a strip away from the bank, so each is
  // registered here at the bank before its add. The table status has a second
  // register at its tap.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bank_reset_n[lane]) begin
        ingress_packet_event[lane] <= 1'b0;
        ingress_bytes_event[lane] <= '0;
        egress_packet_event[lane] <= 1'b0;
        egress_bytes_event[lane] <= '0;
        status_valid[lane] <= 1'b0;
        drop_event[lane] <= 1'b0;
        corrected_event[lane] <= 1'b0;
        uncorrectable_event[lane] <= 1'b0;
      end else begin
        ingress_packet_event[lane] <= ingress_packet[lane];
        ingress_bytes_event[lane] <= ingress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH];
        egress_packet_event[lane] <= egress_packet[lane];
        egress_bytes_event[lane] <= egress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH];
        status_valid[lane] <= rsp_valid[lane];
        drop_event[lane] <= drop[lane];
        corrected_event[lane] <= status_valid[lane] && status_code[lane] == STATUS_CORRECTED;
        uncorrectable_event[lane] <= status_valid[lane] && status_code[lane] == STATUS_UNCORRECTABLE;
      end
    end
    if (!bank_reset_n[0]) begin
      config_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      config_event <= config_packet;
      error_event <= error_reply;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      status_code[lane] <= rsp_status[2*lane +: 2];
    end
    drained_state <= drained;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bank_reset_n[lane]) begin
        for (int counter = 0; counter < LANE_COUNTERS; counter++) begin
          count[lane][counter] <= '0;
        end
      end else begin
        count[lane][0] <= count[lane][0] + COUNTER_BITS'(ingress_packet_event[lane]);
        count[lane][1] <= count[lane][1] + COUNTER_BITS'(ingress_bytes_event[lane]);
        count[lane][2] <= count[lane][2] + COUNTER_BITS'(egress_packet_event[lane]);
        count[lane][3] <= count[lane][3] + COUNTER_BITS'(egress_bytes_event[lane]);
        count[lane][4] <= count[lane][4] + COUNTER_BITS'(drop_event[lane]);
        count[lane][5] <= count[lane][5] + COUNTER_BITS'(corrected_event[lane]);
        count[lane][6] <= count[lane][6] + COUNTER_BITS'(uncorrectable_event[lane]);
      end
    end
    if (!bank_reset_n[0]) begin
      config_count <= '0;
      error_count <= '0;
    end else begin
      config_count <= config_count + COUNTER_BITS'(config_event);
      error_count <= error_count + COUNTER_BITS'(error_event);
    end
  end

  // BANK SELECT
  // Each bank takes its own copy of the counter address and selects into a
  // register beside it. Addresses that name no counter are rejected by the
  // decoder before a read, so they select zero here.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_counter[lane] <= read_counter[4*lane +: 4];
    end
    select_lane <= read_lane;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_value[lane] <= '0;
      if (bank_counter[lane] < 4'(LANE_COUNTERS)) begin
        bank_value[lane] <= count[lane][bank_counter[lane][2:0]];
      end else if (bank_counter[lane] == 4'd9) begin
        bank_value[lane] <= COUNTER_BITS'(drained_state[lane]);
      end else if (lane == 0 && bank_counter[lane] == 4'd7) begin
        bank_value[lane] <= config_count;
      end else if (lane == 0 && bank_counter[lane] == 4'd8) begin
        bank_value[lane] <= error_count;
      end
    end
  end

  // LANE SELECT
  always_ff @(posedge clk) begin
    read_value <= bank_value[select_lane];
  end

endmodule

// Per-lane event counters and their read multiplexer.
module top_counters
  import encap_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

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
  input  logic [3:0]                             read_counter,
  output logic [COUNTER_BITS-1:0]                read_value
);

  localparam int COUNT_WIDTH = $clog2(KEEP_BITS) + 1;
  localparam int LANE_COUNTERS = 7;

  logic [LANES-1:0]        drop_event;
  logic [LANES-1:0]        corrected_event;
  logic [LANES-1:0]        uncorrectable_event;
  logic [LANES-1:0]        drained_state;
  logic                    config_event;
  logic                    error_event;

  logic [COUNTER_BITS-1:0] count [LANES][LANE_COUNTERS];
  logic [COUNTER_BITS-1:0] config_count;
  logic [COUNTER_BITS-1:0] error_count;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= '0;
      corrected_event <= '0;
      uncorrectable_event <= '0;
      config_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        drop_event[lane] <= drop[lane];
        corrected_event[lane] <= rsp_valid[lane] && rsp_status[2*lane +: 2] == STATUS_CORRECTED;
        uncorrectable_event[lane] <= rsp_valid[lane] && rsp_status[2*lane +: 2] == STATUS_UNCORRECTABLE;
      end
      config_event <= config_packet;
      error_event <= error_reply;
    end
  end

  always_ff @(posedge clk) begin
    drained_state <= drained;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int counter = 0; counter < LANE_COUNTERS; counter++) begin
          count[lane][counter] <= '0;
        end
      end
      config_count <= '0;
      error_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        count[lane][0] <= count[lane][0] + COUNTER_BITS'(ingress_packet[lane]);
        count[lane][1] <= count[lane][1] + COUNTER_BITS'(ingress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]);
        count[lane][2] <= count[lane][2] + COUNTER_BITS'(egress_packet[lane]);
        count[lane][3] <= count[lane][3] + COUNTER_BITS'(egress_bytes[COUNT_WIDTH*lane +: COUNT_WIDTH]);
        count[lane][4] <= count[lane][4] + COUNTER_BITS'(drop_event[lane]);
        count[lane][5] <= count[lane][5] + COUNTER_BITS'(corrected_event[lane]);
        count[lane][6] <= count[lane][6] + COUNTER_BITS'(uncorrectable_event[lane]);
      end
      config_count <= config_count + COUNTER_BITS'(config_event);
      error_count <= error_count + COUNTER_BITS'(error_event);
    end
  end

  // READ
  // Addresses that name no counter are rejected by the decoder before a read,
  // so they select zero here.
  always_comb begin
    read_value = '0;
    case (read_counter)
      4'd7: read_value = config_count;
      4'd8: read_value = error_count;
      4'd9: read_value = COUNTER_BITS'(drained_state[read_lane]);
      default: begin
        if (read_counter < 4'(LANE_COUNTERS)) begin
          read_value = count[read_lane][read_counter[2:0]];
        end
      end
    endcase
  end

endmodule

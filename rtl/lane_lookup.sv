// Table lookup issue under response credits, response register and response FIFO.
module lane_lookup
  import encap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issue,
  input  logic [INDEX_BITS-1:0]   issue_index,
  output logic                    issue_ok,

  input  logic                    cfg_hold,

  output logic                    tbl_req_valid,
  output logic [INDEX_BITS-1:0]   tbl_req_index,
  input  logic                    tbl_rsp_valid,
  input  logic [ACTION_BITS-1:0]  tbl_rsp_action,
  input  logic [1:0]              tbl_rsp_status,

  input  logic                    read,
  output logic                    head_valid,
  output logic [ACTION_BITS-1:0]  head_action,
  output logic [1:0]              head_status,

  output logic                    tbl_drained
);

  localparam int CREDIT_BITS = $clog2(RSP_CREDITS + 1);

  // HOLD AND REQUEST
  // A hold seen at the port in cycle t leaves the request register empty in cycle t + 2.
  logic                   hold;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_return;

  assign issue_ok = (credits != '0) && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      tbl_req_valid <= 1'b0;
      credits <= CREDIT_BITS'(RSP_CREDITS);
      credit_return <= 1'b0;
    end else begin
      hold <= cfg_hold;
      tbl_req_valid <= issue;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
      credit_return <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tbl_req_index <= issue_index;
    end
  end

  // RESPONSE REGISTER
  // The response gate is enabled from the lane's own copy of the request,
  // delayed to the cycle in which its response is at the pins, because the bus
  // budget leaves no time for an enable from tbl_rsp_valid. The round-trip
  // assertion below holds the two in step.
  logic                   response_valid;
  logic [ACTION_BITS-1:0] response_action;
  logic [1:0]             response_status;
  logic [TABLE_RTT-2:0]   response_due;
  logic                   response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_due <= '0;
    end else begin
      response_valid <= tbl_rsp_valid;
      response_due <= {response_due[TABLE_RTT-3:0], tbl_req_valid};
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_due[TABLE_RTT-2]),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_action <= tbl_rsp_action;
    response_status <= tbl_rsp_status;
  end

  // RESPONSE FIFO
  // The template read takes the response register directly when the FIFO is
  // empty. The FIFO head is a register, so the SRAM address passes two muxes.
  logic                     queue_valid;
  logic [ACTION_BITS+1:0]   queue_entry;
  logic                     queue_full;
  logic                     bypass;

  assign bypass = read && !queue_valid;

  lane_head_fifo #(
    .WIDTH (ACTION_BITS + 2),
    .DEPTH (RSP_CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (response_valid && !bypass),
    .push_data  ({response_status, response_action}),
    .pop        (read && queue_valid),
    .head_valid (queue_valid),
    .head_data  (queue_entry),
    .full       (queue_full)
  );

  assign head_valid = queue_valid || response_valid;
  assign head_action = queue_valid ? queue_entry[ACTION_BITS-1:0] : response_action;
  assign head_status = queue_valid ? queue_entry[ACTION_BITS +: 2] : response_status;

  // DRAINED
  // Lookups still open when a hold arrives were issued before the table write. Reads
  // are in issue order, so the next that many reads retire them.
  logic [CREDIT_BITS-1:0] open_lookups;
  logic [CREDIT_BITS-1:0] pending;
  logic [CREDIT_BITS-1:0] pending_next;
  logic                   drained;

  assign open_lookups = CREDIT_BITS'(RSP_CREDITS) - credits - CREDIT_BITS'(credit_return);

  always_comb begin
    if (hold) begin
      pending_next = open_lookups - CREDIT_BITS'(read);
    end else if (read && pending != '0) begin
      pending_next = pending - 1'b1;
    end else begin
      pending_next = pending;
    end
  end

  // tbl_drained has a register of its own, so that it can stand at its pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      drained <= 1'b1;
      tbl_drained <= 1'b1;
    end else begin
      pending <= pending_next;
      drained <= pending_next == '0;
      tbl_drained <= drained;
    end
  end

  // ASSERTIONS
  // The checks wait until the first reset has lasted TABLE_RTT cycles, so that
  // the look-back and the table's pipeline hold reset values only. Only the
  // checks read reset_cycles.
  logic [CREDIT_BITS-1:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != CREDIT_BITS'(TABLE_RTT)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (rst_n && reset_cycles == CREDIT_BITS'(TABLE_RTT)) begin
      assert (response_valid == $past(tbl_req_valid, TABLE_RTT))
        else $error("table response out of step with the request TABLE_RTT cycles before");
      assert (!(response_valid && !bypass && queue_full))
        else $error("table response without a free response FIFO entry");
    end
  end

endmodule

module qm_reset_ctrl (
  // the pin is sampled by the core synchronizer and clears the interface one
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  input  logic core_clk,
  input  logic arr_clk,
  input  logic engine_hold_request,
  input  logic interface_hold_request,
  input  logic accepting,
  output logic core_rst_n,
  output logic regs_rst_n,
  output logic arr_rst_n,
  output logic engine_hold,
  output logic arr_fifo_wr_rst_n,
  output logic arr_fifo_rd_rst_n,
  output logic dep_fifo_wr_rst_n,
  output logic dep_fifo_rd_rst_n,
  output logic hold_request_arr
);

  // core domain reset, asserted and released on core_clk edges
  logic core_reset_n;

  qm_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  assign core_rst_n = core_reset_n;
  assign regs_rst_n = core_reset_n;

  // interface reset, asserted by the pin at once or by an interface hold
  logic arr_pin_reset_n;
  logic interface_hold_arr;
  logic arr_logic_reset;
  logic pin_pending;
  logic arr_flush;

  qm_reset_sync u_arr_reset_sync (
    .clk(arr_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(arr_pin_reset_n)
  );

  qm_sync #(
    .RESET_VALUE(1'b1)
  ) u_interface_hold_sync (
    .clk(arr_clk),
    .rst_n(arr_pin_reset_n),
    .d(interface_hold_request),
    .q(interface_hold_arr)
  );

  // After a pin reset the interface stays in reset until the FIFO flush has
  // reached this side. Otherwise a short pulse could release the departure
  // sender while its FIFO still shows a write pointer the core side has reset.
  always_ff @(posedge arr_clk or negedge arr_pin_reset_n) begin
    if (!arr_pin_reset_n) begin
      arr_logic_reset <= 1'b1;
      pin_pending <= 1'b1;
    end else begin
      arr_logic_reset <= interface_hold_arr || (pin_pending && !arr_flush);
      pin_pending <= pin_pending && !arr_flush;
    end
  end

  qm_reset_mux u_arr_bypass (
    .functional_rst_n(!arr_logic_reset),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(arr_rst_n)
  );

  // FIFO flush handshake
  // Both FIFOs are flushed by a four-phase handshake started from the core
  // side. The arrival side resets first (arrival FIFO write side, departure
  // FIFO read side), then the core side, and they leave reset in the same
  // order. So the departure bus never reads a pointer that jumped, and
  // the core side, which does see jumps, is held all through the handshake.
  logic flush_request;
  logic flush;
  logic flush_ack;
  logic flush_arr_seen;
  logic core_fifo_reset;
  logic pin_pending_core;

  // the pin request also covers a pulse too short for the core synchronizer
  qm_sync u_pin_pending_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(pin_pending),
    .q(pin_pending_core)
  );

  assign flush_request = engine_hold_request || interface_hold_request || pin_pending_core;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flush <= 1'b1;
      core_fifo_reset <= 1'b1;
    end else begin
      flush <= flush ? (flush_request || !flush_ack) : (flush_request && !flush_ack);
      core_fifo_reset <= flush_ack || (core_fifo_reset && flush);
    end
  end

  // The arrival side of the flush has no pin reset. The pin resets the core
  // side, which starts a flush within a few cycles, whereas an immediate reset
  // here would move the arrival side's pointers out of order.
  qm_sync u_flush_sync (
    .clk(arr_clk),
    .rst_n(1'b1),
    .d(flush),
    .q(flush_arr_seen)
  );

  always_ff @(posedge arr_clk) begin
    arr_flush <= flush_arr_seen;
  end

  qm_sync u_flush_ack_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(arr_flush),
    .q(flush_ack)
  );

  assign engine_hold = flush_request || flush || flush_ack || core_fifo_reset;

  qm_reset_mux u_arr_fifo_wr_bypass (
    .functional_rst_n(!arr_flush),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(arr_fifo_wr_rst_n)
  );

  qm_reset_mux u_dep_fifo_rd_bypass (
    .functional_rst_n(!arr_flush),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(dep_fifo_rd_rst_n)
  );

  qm_reset_mux u_arr_fifo_rd_bypass (
    .functional_rst_n(!core_fifo_reset),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(arr_fifo_rd_rst_n)
  );

  qm_reset_mux u_dep_fifo_wr_bypass (
    .functional_rst_n(!core_fifo_reset),
    .test_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(dep_fifo_wr_rst_n)
  );

  // arrival hold request
  logic accepting_arr;

  qm_sync u_accepting_sync (
    .clk(arr_clk),
    .rst_n(arr_pin_reset_n),
    .d(accepting),
    .q(accepting_arr)
  );

  assign hold_request_arr = !accepting_arr || arr_flush;

endmodule

// ============================================================================
// mbist_order_check.sv
// Start and abort order through a skewed synchronizer
// ============================================================================

module mbist_order_check;

  // TAP edges come 100 ns apart at 10 MHz, about twelve core cycles. The
  // proof allows them three core cycles apart and fails at two.
  localparam int         TCK_CYCLES = 3;
  localparam int         DEADLINE   = 5;
  localparam logic [2:0] COUNT_TOP  = 3'd7;

  // mbist's STATE_IDLE, spelled out because read_slang cannot reach an enum
  // member through a hierarchical name
  localparam logic [2:0] STATE_IDLE = 3'd0;

  // ==========================================================================
  // Clock, reset and TAP
  // ==========================================================================

  logic        clk;
  logic [1:0]  reset_count = '0;
  logic        rst_n;

  logic        request_tap;
  logic        abort_tap;
  logic        request_choice;
  logic        abort_choice;
  logic [11:0] setting;

  formal_clock u_clock (
    .clk (clk)
  );

  // Reset for three edges
  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = (reset_count == 2'd3);

  formal_bit u_request_choice (
    .value (request_choice)
  );

  formal_bit u_abort_choice (
    .value (abort_choice)
  );

  for (genvar index = 0; index < 12; index++) begin : g_setting
    formal_bit u_setting (
      .value (setting[index])
    );
  end

  // The TAP's outputs start from any value. They change right after a core
  // edge, which the synchronizer sees as a change anywhere in that cycle.
  always_ff @(posedge clk) begin
    request_tap <= request_choice;
    abort_tap   <= abort_choice;
  end

  // ==========================================================================
  // Memory test controller
  // ==========================================================================

  logic mbist_acknowledge;
  logic mbist_busy;

  mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .mbist_request     (request_tap),
    .mbist_abort       (abort_tap),
    .mbist_select      (setting[10:0]),
    .mbist_quick       (setting[11]),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_busy        (mbist_busy),
    .env_dout          ('0),
    .dly0_dout         ('0),
    .dly1_dout         ('0),
    .fft0_dout         ('0),
    .fft1_dout         ('0),
    .fft2_dout         ('0),
    .fft3_dout         ('0),
    .eq0_dout          ('0),
    .eq1_dout          ('0),
    .eq2_dout          ('0),
    .eq3_dout          ('0)
  );

  // ==========================================================================
  // TAP handshake
  // ==========================================================================

  logic       request_previous;
  logic       abort_previous;
  logic       acknowledge_previous;
  logic       busy_previous;
  logic [2:0] quiet_count;
  logic       tap_edge;
  logic       request_rise;
  logic       request_fall;
  logic       abort_rise;
  logic       busy_rise;

  always_ff @(posedge clk) begin
    request_previous     <= request_tap;
    abort_previous       <= abort_tap;
    acknowledge_previous <= mbist_acknowledge;
    busy_previous        <= mbist_busy;
    if (tap_edge) begin
      quiet_count <= '0;
    end else if (quiet_count != COUNT_TOP) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign tap_edge     = (request_tap != request_previous) | (abort_tap != abort_previous);
  assign request_rise = request_tap & ~request_previous;
  assign request_fall = ~request_tap & request_previous;
  assign abort_rise   = abort_tap & ~abort_previous;
  assign busy_rise    = mbist_busy & ~busy_previous;

  // Test-Logic-Reset drops the request without the acknowledge, but only with
  // the abort already high or rising on the same edge.
  always_comb begin
    if (tap_edge) begin
      assume (quiet_count >= 3'(TCK_CYCLES - 1));
    end
    if (request_rise) begin
      assume (!acknowledge_previous);
    end
    if (request_fall) begin
      assume (acknowledge_previous || abort_tap);
    end
  end

  // ==========================================================================
  // Start with the abort high
  // ==========================================================================

  logic blocked;
  logic blocked_q  = 1'b0;
  logic together;
  logic together_q = 1'b0;

  // Abort high from the request's edge on, rising with it or before
  assign blocked  = request_rise ? abort_tap : (blocked_q & abort_tap);
  assign together = request_rise ? abort_rise : together_q;

  always_ff @(posedge clk) begin
    blocked_q  <= blocked;
    together_q <= together;
  end

  // ==========================================================================
  // Start that clears the abort
  // ==========================================================================

  logic       clear_start;
  logic       waiting_q = 1'b0;
  logic       started_q = 1'b0;
  logic [2:0] cycles_q  = '0;

  assign clear_start = rst_n & request_rise & abort_previous & ~abort_tap & u_mbist.armed_q &
                       (u_mbist.state_q == STATE_IDLE);

  // A later abort ends the wait
  always_ff @(posedge clk) begin
    if (clear_start) begin
      waiting_q <= 1'b1;
      started_q <= 1'b0;
      cycles_q  <= 3'd1;
    end else if (abort_tap) begin
      waiting_q <= 1'b0;
    end else if (waiting_q) begin
      started_q <= started_q | u_mbist.accept;
      if (cycles_q != COUNT_TOP) begin
        cycles_q <= cycles_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
`ifdef CHECK_HOLD
    if (blocked) begin
      assert (!u_mbist.accept);
      assert (!busy_rise);
    end
`endif
`ifdef CHECK_CLEAR
    if (waiting_q && cycles_q == 3'(DEADLINE)) begin
      assert (started_q && mbist_busy);
    end
`endif
`ifdef CHECK_REACH
    // Both orders, START with ABORT
    cover (blocked && together && u_mbist.armed_q && u_mbist.request_sync && !u_mbist.abort_sync);
    cover (blocked && together && u_mbist.armed_q && !u_mbist.request_sync && u_mbist.abort_sync);
    // Both orders, ABORT cleared
    cover (waiting_q && cycles_q == 3'd2 && u_mbist.request_sync && u_mbist.abort_sync);
    cover (waiting_q && cycles_q == 3'd2 && !u_mbist.request_sync && !u_mbist.abort_sync);
    // Deadline one cycle short
    cover (waiting_q && cycles_q == 3'(DEADLINE - 1) && !mbist_busy);
`endif
  end

endmodule

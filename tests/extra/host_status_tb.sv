// ============================================================================
// host_status_tb.sv
// Status cadence while a disabled station's symbol drains
// ============================================================================

`timescale 1ns/1ps

module host_status_tb;

  // ==========================================================================
  // Pins and clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       tnr_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       jtag_trst_n = 1'b1;
  wire  [7:0] tnr_data;
  wire        tnr_frame;
  wire        tnr_agc;
  wire        host_clk;
  wire  [3:0] host_data;
  wire        host_frame;
  wire        jtag_tdo;
  wire  [1:0] scan_out;

  ratingen dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .tnr_clk     (tnr_clk),
    .tnr_data    (tnr_data),
    .tnr_frame   (tnr_frame),
    .tnr_agc     (tnr_agc),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_frame  (host_frame),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  link_driver u_link (
    .tnr_clk   (tnr_clk),
    .tnr_data  (tnr_data),
    .tnr_frame (tnr_frame)
  );

  host_monitor u_host (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .host_data      (host_data),
    .host_frame     (host_frame),
    .domain_reset   (!rst_n),
    .restart_window (1'b0)
  );

  localparam real TNR_PERIOD_NS  = 26.874;
  localparam real JTAG_PERIOD_NS = 100.0;

  real core_period_ns   = 8.398;
  real next_core_change = 2.0;
  real next_tnr_change  = 5.3;

  // Edges on absolute times, so that the mean core period stays exact
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    u_host.period_ns = core_period_ns;
    forever begin
      #(next_core_change - $realtime);
      core_clk = !core_clk;
      next_core_change = next_core_change + core_period_ns / 2.0;
    end
  end

  initial begin
    forever begin
      #(next_tnr_change - $realtime);
      tnr_clk = !tnr_clk;
      next_tnr_change = next_tnr_change + TNR_PERIOD_NS / 2.0;
    end
  end

  initial begin
    #(13.1);
    forever begin
      jtag_tck = 1'b1;
      #(JTAG_PERIOD_NS / 2.0);
      jtag_tck = 1'b0;
      #(JTAG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      $display("BENCH FAIL host_status: %s (at %0.1f ns)", message, $realtime);
      errors++;
    end
  endtask

  task automatic finish_run();
    $display("host_status: %0d checks, %0d bench errors, %0d host errors", checks, errors, u_host.errors);
    if (errors == 0 && u_host.errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL host_status");
    end
    $finish;
  endtask

  function automatic real host_periods(input realtime span_ns);
    return span_ns / (8.0 * core_period_ns);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam logic [7:0]  HOST_CTRL      = 8'h50;
  localparam logic [7:0]  SYM_POS        = 8'h10;
  localparam logic [15:0] HOST_SETTING   = 16'h01FE;
  localparam logic [15:0] LAST_POSITION  = 16'd269;
  localparam logic [15:0] NEXT_TO_LAST   = 16'd268;
  localparam int          WITNESS        = 1;

  // Station 0 completes a symbol with its next decimated sample, and station
  // 1 one decimated sample later, while the FFT of station 0 is still
  // running. The engine serves station 0 first, so station 1's data packet
  // can only follow the whole discard of station 0's soft bits.
  task automatic send_configuration();
    logic [31:0] samples[8];
    logic [7:0]  address[5];
    logic [15:0] data[5];
    logic [7:0]  tail[18];
    for (int s = 0; s < 8; s++) begin
      samples[s] = 32'h0800_0000;
    end
    address = '{HOST_CTRL, SYM_POS, SYM_POS + 8'(WITNESS), 8'h00, 8'h00};
    data    = '{HOST_SETTING, LAST_POSITION, NEXT_TO_LAST, 16'h0, 16'h0};
    u_link.make_packet(3, address, data, tail);
    u_link.push_frame(samples, tail, 50);
    u_link.auto_fill = 1'b1;
  endtask

  // ==========================================================================
  // Judgement
  // ==========================================================================

  // Station 0's job ahead of it delays station 1's packet by an FFT of at
  // least 10,753 cycles and 256 carriers at 13 cycles or more, less one
  // decimated sample period of 2,560. With no job ahead the packet starts
  // about 19,300 cycles after the new status rate, and with one about
  // 30,800, so the limit sits half way. The window must also hold enough
  // status packets, since a missing one leaves no gap to judge.
  localparam real WITNESS_CYCLES = 25000.0;
  localparam int  WINDOW_MIN     = 45;

  task automatic judge();
    realtime data_ns;
    realtime first_ns;
    real     widest;
    int      window;
    int      widest_index;

    check(u_host.data_q.size() > 0, "no data packet of station 1 arrived");
    if (u_host.data_q.size() == 0) begin
      return;
    end
    data_ns = u_host.data_q[0].time_ns;
    foreach (u_host.data_q[i]) begin
      check(u_host.data_q[i].station == WITNESS,
            $sformatf("data packet at %0.1f ns from station %0d, only station %0d is enabled and due",
                      u_host.data_q[i].time_ns, u_host.data_q[i].station, WITNESS));
    end
    check(u_host.data_q[0].symbol == 8'd0,
          $sformatf("station %0d sent symbol %0d first, expected 0 after its preset", WITNESS,
                    u_host.data_q[0].symbol));

    // Status packets from the first one at the new rate to station 1's packet
    check(u_host.status_q.size() > 2, $sformatf("%0d status packets in the run", u_host.status_q.size()));
    if (u_host.status_q.size() <= 2) begin
      return;
    end
    first_ns = u_host.status_q[1].time_ns;
    check(host_periods(first_ns - u_host.status_q[0].time_ns) < 1000.0,
          "HOST_CTRL not applied before the second status packet");
    check((data_ns - first_ns) / core_period_ns > WITNESS_CYCLES,
          $sformatf("station %0d packet %0.0f core cycles after the new status rate, expected over %0.0f",
                    WITNESS, (data_ns - first_ns) / core_period_ns, WITNESS_CYCLES));

    window = 0;
    widest = 0.0;
    widest_index = 1;
    for (int i = 2; i < u_host.status_q.size() && u_host.status_q[i].time_ns < data_ns; i++) begin
      real gap;
      gap = host_periods(u_host.status_q[i].time_ns - u_host.status_q[i - 1].time_ns);
      if (gap > widest) begin
        widest = gap;
        widest_index = i;
      end
      window++;
      if (gap < 63.5 || gap > 64.5) begin
        check(1'b0, $sformatf("status packets %0d and %0d (%0.1f and %0.1f ns) %0.2f host periods apart, %s",
                              u_host.status_q[i - 1].sequence_number, u_host.status_q[i].sequence_number,
                              u_host.status_q[i - 1].time_ns, u_host.status_q[i].time_ns, gap, "expected 64"));
      end
    end
    check(window >= WINDOW_MIN, $sformatf("%0d status intervals before station %0d's packet, expected %0d or more",
                                          window, WITNESS, WINDOW_MIN));
    $display("host_status: %0d status intervals over %0.1f us before station %0d's packet at %0.1f ns",
             window, (data_ns - first_ns) / 1000.0, WITNESS, data_ns);
    $display("host_status: widest interval %0.2f host periods, before status packet %0d", widest,
             u_host.status_q[widest_index].sequence_number);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    realtime deadline;

    fork
      begin
        #(1.0e6);
        check(1'b0, "watchdog expired");
        finish_run();
      end
    join_none

    // Power-on reset
    #(1.0);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(1000.0);
    jtag_trst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    rst_n = 1'b1;

    // Link from the first tuner edge
    @(posedge tnr_clk);
    @(posedge tnr_clk);
    #(1.0);
    send_configuration();
    u_link.running = 1'b1;

    // Station 1's packet, then one status packet after it
    deadline = $realtime + 800000.0;
    while (u_host.data_q.size() == 0 && $realtime < deadline) begin
      #(1000.0);
    end
    if (u_host.data_q.size() > 0) begin
      int seen;
      seen = u_host.status_q.size();
      while (u_host.status_q.size() == seen && $realtime < deadline) begin
        #(1000.0);
      end
    end

    judge();
    finish_run();
  end

endmodule

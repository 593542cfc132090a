// ============================================================================
// mbist_order_tb.sv
// Memory test start and abort ordering at the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_order_tb;

  // ==========================================================================
  // Pins and clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       tnr_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       restart_window = 1'b0;
  wire  [7:0] tnr_data;
  wire        tnr_frame;
  wire        tnr_agc;
  wire        host_clk;
  wire  [3:0] host_data;
  wire        host_frame;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire        jtag_trst_n;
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
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  jtag_driver u_jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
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
    .restart_window (restart_window)
  );

  localparam real TNR_PERIOD_NS  = 26.874;
  localparam real JTAG_PERIOD_NS = 100.0;

  real  core_period_ns   = 8.398;
  real  next_core_change = 2.0;
  real  next_tnr_change  = 5.3;
  logic tck_enable       = 1'b1;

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

  // TCK stops low once tck_enable falls, after the cycle in progress
  initial begin
    #(13.1);
    forever begin
      wait (tck_enable);
      jtag_tck = 1'b1;
      #(JTAG_PERIOD_NS / 2.0);
      jtag_tck = 1'b0;
      #(JTAG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name;
  int    errors = 0;
  int    checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
      errors++;
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("%s: %0d checks, %0d bench errors, %0d host errors", test_name, checks, errors, u_host.errors);
    if (errors == 0 && u_host.errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  function automatic real core_cycles(input realtime span_ns);
    return span_ns / core_period_ns;
  endfunction

  // ==========================================================================
  // Host output
  // ==========================================================================

  realtime last_host_rise_ns = -1.0;

  always @(posedge host_clk) begin
    last_host_rise_ns = $realtime;
  end

  // host_clk counts as stopped after 12 core periods without a rise, since
  // nothing here pauses it inside a data packet
  function automatic logic host_stopped();
    return last_host_rise_ns < 0.0 || core_cycles($realtime - last_host_rise_ns) > 12.0;
  endfunction

  // Time of the last host_clk rise before it stops, or -1 after the limit
  task automatic wait_host_stop(input int limit_cycles, output realtime stop_ns);
    stop_ns = -1.0;
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge core_clk);
      if (host_stopped()) begin
        stop_ns = last_host_rise_ns;
        return;
      end
    end
  endtask

  // Time of the next host_clk rise, or -1 after the limit
  task automatic wait_host_start(input int limit_cycles, output realtime start_ns);
    realtime since_ns;
    since_ns = $realtime;
    start_ns = -1.0;
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge core_clk);
      if (last_host_rise_ns > since_ns) begin
        start_ns = last_host_rise_ns;
        return;
      end
    end
  endtask

  // Status packets every 64 host periods, and no data packets
  task automatic fast_status();
    logic [31:0] samples[8];
    logic [7:0]  address[5];
    logic [15:0] data[5];
    logic [7:0]  tail[18];
    for (int s = 0; s < 8; s++) begin
      samples[s] = 32'h0800_0000;
    end
    address = '{8'h50, 8'h00, 8'h00, 8'h00, 8'h00};
    data    = '{16'h0100, 16'h0, 16'h0, 16'h0, 16'h0};
    u_link.make_packet(1, address, data, tail);
    u_link.push_frame(samples, tail, 50);
    u_link.push_fill_frame();
  endtask

  function automatic int status_after(input realtime from_ns);
    for (int i = 0; i < u_host.status_q.size(); i++) begin
      if (u_host.status_q[i].time_ns > from_ns) begin
        return i;
      end
    end
    return u_host.status_q.size();
  endfunction

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;

  localparam logic [13:0] CTRL_IDLE        = 14'h3FF8;
  localparam logic [13:0] CTRL_START_ABORT = 14'h3FFB;
  localparam logic [13:0] CTRL_ABORT       = 14'h3FFA;
  localparam logic [13:0] CTRL_QUICK_EQ0   = 14'h0405;
  localparam logic [13:0] CTRL_FULL_RUN    = 14'h3FF9;

  typedef struct {
    logic        done;
    logic        busy;
    logic        aborted;
    logic        pending;
    logic [10:0] fail_flags;
  } status_t;

  function automatic string show(input status_t status);
    return $sformatf("DONE %b BUSY %b ABORTED %b PENDING %b FAIL %03h", status.done, status.busy, status.aborted,
                     status.pending, status.fail_flags);
  endfunction

  task automatic load_ir(input logic [3:0] code);
    logic [127:0] captured;
    u_jtag.shift_ir(4, {124'h0, code}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  // Returns on the TCK edge that leaves Update-DR for Run-Test/Idle
  task automatic write_ctrl(input logic [13:0] word, output realtime update_ns);
    logic [127:0] captured;
    load_ir(IR_MBIST_CTRL);
    u_jtag.shift_dr(14, {114'h0, word}, captured);
    update_ns = $realtime;
  endtask

  task automatic read_status(output status_t status);
    logic [127:0] captured;
    load_ir(IR_MBIST_STATUS);
    u_jtag.shift_dr(100, 128'h0, captured);
    status.done       = captured[0];
    status.busy       = captured[1];
    status.aborted    = captured[2];
    status.pending    = captured[3];
    status.fail_flags = captured[14:4];
  endtask

  task automatic wait_done(input realtime limit_ns, output status_t status);
    realtime deadline;
    deadline = $realtime + limit_ns;
    read_status(status);
    while (!status.done && $realtime < deadline) begin
      #(2000.0);
      read_status(status);
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic power_on();
    // Both resets
    #(1.0);
    rst_n = 1'b0;
    u_jtag.jtag_trst_n = 1'b0;
    #(1000.0);
    @(negedge jtag_tck);
    u_jtag.jtag_tms = 1'b0;
    u_jtag.jtag_trst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    rst_n = 1'b1;

    // Link with one configuration packet
    @(posedge tnr_clk);
    @(posedge tnr_clk);
    #(1.0);
    fast_status();
    u_link.running = 1'b1;

    while (u_host.status_q.size() < 3) begin
      @(posedge core_clk);
    end
    check(u_host.status_q[2].time_ns - u_host.status_q[1].time_ns < 70.0 * 8.0 * core_period_ns,
          "status rate not raised by the configuration packet");
    @(posedge jtag_tck);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int      STOP_LIMIT    = 100;
  localparam int      RELEASE_LIMIT = 200;
  localparam realtime WATCH_NS      = 30000.0;

  // START and ABORT in one word
  task automatic start_with_abort();
    realtime update_ns;
    realtime stop_ns;
    status_t status;
    int      first;
    int      count;

    // The monitor accepts a restart here, so that a wrong start is reported
    // once, by the checks below.
    write_ctrl(CTRL_IDLE, update_ns);
    restart_window = 1'b1;
    write_ctrl(CTRL_START_ABORT, update_ns);

    // Host output keeps running
    stop_ns = -1.0;
    while ($realtime < update_ns + WATCH_NS) begin
      @(posedge core_clk);
      if (stop_ns < 0.0 && host_stopped()) begin
        stop_ns = last_host_rise_ns;
      end
    end
    check(stop_ns < 0.0, $sformatf("host_clk stopped after Update-DR of %04h, last rise at %0.1f core cycles from it",
                                   CTRL_START_ABORT, core_cycles(stop_ns - update_ns)));

    // Status numbers go on without a restart
    first = status_after(update_ns);
    count = u_host.status_q.size() - first;
    check(first > 0 && count >= 5, $sformatf("%0d status packets in %0.0f us after the write", count,
                                             WATCH_NS / 1000.0));
    for (int i = first; i < u_host.status_q.size() && i > 0; i++) begin
      check(u_host.status_q[i].sequence_number == u_host.status_q[i - 1].sequence_number + 8'd1,
            $sformatf("status sequence went from %0d to %0d at %0.1f ns", u_host.status_q[i - 1].sequence_number,
                      u_host.status_q[i].sequence_number, u_host.status_q[i].time_ns));
    end

    read_status(status);
    note($sformatf("MBIST_STATUS after START with ABORT: %s", show(status)));
    check(!status.done && !status.busy && !status.aborted && !status.pending,
          $sformatf("START with ABORT left %s, expected no run", show(status)));
  endtask

  // START in the word that clears ABORT
  task automatic start_clearing_abort();
    realtime update_ns;
    realtime stop_ns;
    realtime start_ns;
    status_t status;
    int      first;

    write_ctrl(CTRL_ABORT, update_ns);
    read_status(status);
    check(!status.busy && !status.pending, $sformatf("ABORT alone gave %s", show(status)));
    restart_window = 1'b1;
    write_ctrl(CTRL_QUICK_EQ0, update_ns);

    wait_host_stop(STOP_LIMIT, stop_ns);
    check(stop_ns >= 0.0, $sformatf("host_clk still running %0d core cycles after Update-DR of %04h", STOP_LIMIT,
                                    CTRL_QUICK_EQ0));
    if (stop_ns >= 0.0) begin
      note($sformatf("host_clk stopped, last rise at %0.1f core cycles from Update-DR",
                     core_cycles(stop_ns - update_ns)));
    end

    wait_done(150000.0, status);
    note($sformatf("MBIST_STATUS after START clearing ABORT: %s", show(status)));
    check(status.done && !status.busy && !status.aborted && status.fail_flags == 11'h0,
          $sformatf("quick run of EQ0 ended with %s, expected DONE 1 ABORTED 0", show(status)));

    // Host restarts with status packet 0
    if (stop_ns >= 0.0) begin
      wait_host_start(RELEASE_LIMIT, start_ns);
      #(5000.0);
      first = status_after(stop_ns);
      check(first < u_host.status_q.size() && u_host.status_q[first].sequence_number == 8'd0,
            "no status packet 0 after the run");
    end
  endtask

  // ABORT during a full run, then TCK stops in Run-Test/Idle or in
  // Test-Logic-Reset. The run must end on the abort already given.
  task automatic abort_tck_stopped(input logic by_reset);
    realtime update_ns;
    realtime stop_ns;
    realtime release_ns;
    realtime resume_ns;
    status_t status;
    int      first;
    logic    unused;
    string   state_name;

    state_name = by_reset ? "Test-Logic-Reset" : "Run-Test/Idle";
    restart_window = 1'b1;
    write_ctrl(CTRL_FULL_RUN, update_ns);
    wait_host_stop(STOP_LIMIT, stop_ns);
    check(stop_ns >= 0.0, $sformatf("host_clk still running %0d core cycles after the start", STOP_LIMIT));
    read_status(status);
    check(status.busy && !status.done, $sformatf("full run not in progress: %s", show(status)));

    if (by_reset) begin
      repeat (3) begin
        u_jtag.step(1'b1, 1'b0, unused);
      end
    end else begin
      write_ctrl(CTRL_ABORT, update_ns);
    end
    release_ns = $realtime;
    tck_enable = 1'b0;
    note({"TCK stopped in ", state_name});

    wait_host_start(RELEASE_LIMIT, resume_ns);
    check(resume_ns >= 0.0, $sformatf("host output still held %0d core cycles after the abort, TCK stopped",
                                      RELEASE_LIMIT));
    if (resume_ns >= 0.0) begin
      note($sformatf("host_clk rose again %0.1f core cycles after the abort", core_cycles(resume_ns - release_ns)));
      #(5000.0);
      first = status_after(release_ns);
      check(first < u_host.status_q.size() && u_host.status_q[first].sequence_number == 8'd0,
            "no status packet 0 after the aborted run");
    end

    // TCK back, then to Run-Test/Idle and the status
    #(2000.0);
    tck_enable = 1'b1;
    if (resume_ns < 0.0) begin
      release_ns = $realtime;
      wait_host_start(RELEASE_LIMIT, resume_ns);
      if (resume_ns >= 0.0) begin
        note($sformatf("host_clk rose again %0.1f core cycles after TCK restarted",
                       core_cycles(resume_ns - release_ns)));
      end
    end
    if (by_reset) begin
      u_jtag.step(1'b0, 1'b0, unused);
    end
    wait_done(20000.0, status);
    note($sformatf("MBIST_STATUS after TCK restarted: %s", show(status)));
    check(status.done && status.aborted && !status.busy,
          $sformatf("aborted run reads %s, expected DONE 1 ABORTED 1", show(status)));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end

    fork
      begin
        #(1.0e6);
        check(1'b0, "watchdog expired");
        finish_run();
      end
    join_none

    power_on();
    case (test_name)
      "start_with_abort":      start_with_abort();
      "start_clearing_abort":  start_clearing_abort();
      "abort_tck_stopped_rti": abort_tck_stopped(1'b0);
      "abort_tck_stopped_tlr": abort_tck_stopped(1'b1);
      default:                 check(1'b0, $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule

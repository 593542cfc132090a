// ============================================================================
// mbist_log_tb.sv
// Memory test first-fail log on faulty ENV and DLY macros
// ============================================================================

`timescale 1ns/1ps

module mbist_log_tb;

  // ==========================================================================
  // Pins and clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       tnr_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b1;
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
    .tnr_data    (8'h00),
    .tnr_frame   (1'b0),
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

  real core_period_ns = 8.398;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(2.0);
    forever begin
      core_clk = !core_clk;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(5.3);
    forever begin
      tnr_clk = !tnr_clk;
      #(13.437);
    end
  end

  initial begin
    #(13.1);
    forever begin
      jtag_tck = 1'b1;
      #(50.0);
      jtag_tck = 1'b0;
      #(50.0);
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
      $display("BENCH FAIL mbist_log: %s (at %0.1f ns)", message, $realtime);
      errors++;
    end
  endtask

  task automatic finish_run();
    $display("mbist_log: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL mbist_log");
    end
    $finish;
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h11B0_C001;

  // Scan from Run-Test/Idle back to Run-Test/Idle. With pause_at > 0 the
  // scan leaves Shift after that many bits, waits three cycles in Pause and
  // returns through Exit2 to shift the rest.
  task automatic scan(input logic is_ir, input int length, input int pause_at, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    u_jtag.step(1'b1, 1'b0, bit_out);
    if (is_ir) begin
      u_jtag.step(1'b1, 1'b0, bit_out);
    end
    u_jtag.step(1'b0, 1'b0, bit_out);
    u_jtag.step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      u_jtag.step(i == length - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        repeat (3) begin
          u_jtag.step(1'b0, 1'b0, bit_out);
        end
        u_jtag.step(1'b1, 1'b0, bit_out);
        u_jtag.step(1'b0, 1'b0, bit_out);
      end
    end
    u_jtag.step(1'b1, 1'b0, bit_out);
    u_jtag.step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] code, input int pause_at);
    logic [127:0] captured;
    scan(1'b1, 4, pause_at, {124'h0, code}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  typedef struct {
    logic        done;
    logic        busy;
    logic        aborted;
    logic [10:0] fail_flags;
    logic        log_valid;
    logic [3:0]  log_macro;
    logic [8:0]  log_address;
    logic [2:0]  log_background;
    logic [2:0]  log_element;
    logic        log_operation;
    logic [63:0] log_syndrome;
  } status_t;

  task automatic read_status(input int pause_at, output status_t status);
    logic [127:0] captured;
    load_ir(IR_MBIST_STATUS, 0);
    scan(1'b0, 100, pause_at, 128'h0, captured);
    status.done           = captured[0];
    status.busy           = captured[1];
    status.aborted        = captured[2];
    status.fail_flags     = captured[14:4];
    status.log_valid      = captured[15];
    status.log_macro      = captured[19:16];
    status.log_address    = captured[28:20];
    status.log_background = captured[31:29];
    status.log_element    = captured[34:32];
    status.log_operation  = captured[35];
    status.log_syndrome   = captured[99:36];
  endtask

  task automatic start_run(input logic quick, input logic [10:0] selection);
    logic [127:0] captured;
    load_ir(IR_MBIST_CTRL, 0);
    scan(1'b0, 14, 0, {114'h0, selection, quick, 1'b0, 1'b1}, captured);
  endtask

  task automatic wait_done(input realtime limit_ns, input int pause_at, output status_t status);
    realtime deadline;
    deadline = $realtime + limit_ns;
    status.done = 1'b0;
    while (!status.done && $realtime < deadline) begin
      read_status(pause_at, status);
    end
    check(status.done, $sformatf("memory test not done within %0.0f ns", limit_ns));
  endtask

  // ==========================================================================
  // Expected logs
  // ==========================================================================

  // In ENV, bit 21 of word 0x5C reads 0 first in element 2 (r1) of background
  // 0. Bit 50 of word 0xA3 fails later in the same element and must not
  // replace the log. DLY0 and DLY1 fail at bit 9 of word 0x1B7.
  logic [8:0] env_address = 9'h05C;

  task automatic expect_log(input status_t status, input logic [10:0] flags, input logic [3:0] macro,
                            input logic [8:0] address, input int data_bit, input string run);
    logic [63:0] syndrome;
    syndrome = 64'h1 << data_bit;
    check(status.done && !status.busy && !status.aborted,
          $sformatf("%s: done %b busy %b aborted %b", run, status.done, status.busy, status.aborted));
    check(status.fail_flags == flags, $sformatf("%s: fail flags %03h, expected %03h", run, status.fail_flags, flags));
    check(status.log_valid, $sformatf("%s: no failing read logged", run));
    check(status.log_macro == macro, $sformatf("%s: logged macro %0d, expected %0d", run, status.log_macro, macro));
    check(status.log_address == address, $sformatf("%s: logged address %03h, expected %03h", run,
                                                   status.log_address, address));
    check(status.log_background == 3'd0, $sformatf("%s: logged background %0d, expected 0", run,
                                                   status.log_background));
    check(status.log_element == 3'd2, $sformatf("%s: logged element %0d, expected 2", run, status.log_element));
    check(status.log_operation == 1'b1, $sformatf("%s: logged operation %0d, expected 1 (r1)", run,
                                                  status.log_operation));
    check(status.log_syndrome == syndrome, $sformatf("%s: logged syndrome %016h, expected %016h", run,
                                                     status.log_syndrome, syndrome));
  endtask

  task automatic expect_clean(input status_t status, input string run);
    check(status.done && !status.busy && !status.aborted,
          $sformatf("%s: done %b busy %b aborted %b", run, status.done, status.busy, status.aborted));
    check(status.fail_flags == 11'h0 && !status.log_valid,
          $sformatf("%s: fail flags %03h, log valid %b", run, status.fail_flags, status.log_valid));
    check(status.log_macro == 4'd0 && status.log_address == 9'h0 && status.log_element == 3'd0 &&
          status.log_operation == 1'b0 && status.log_syndrome == 64'h0,
          $sformatf("%s: log fields not zero without a failure", run));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    status_t      status;
    logic [127:0] captured;
    string        item;

    if ($value$plusargs("spoil=%s", item)) begin
      env_address = env_address ^ 9'h001;
      $display("expected log address altered on purpose");
    end

    fork
      begin
        #(2.0e6);
        check(1'b0, "watchdog expired");
        finish_run();
      end
    join_none

    // Power-on reset of both domains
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
    @(posedge jtag_tck);

    // IDCODE with a pause in the instruction scan and in the data scan
    load_ir(IR_IDCODE, 2);
    scan(1'b0, 32, 13, 128'h0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE %08h read with a pause, expected %08h", captured[31:0],
                                              IDCODE));

    // Quick run of ENV alone
    start_run(1'b1, 11'h001);
    #(2560.0 * core_period_ns);
    wait_done(40000.0, 47, status);
    expect_log(status, 11'h001, 4'd0, env_address, 21, "quick run of ENV");

    // A clean macro clears the log and the flags of the earlier run
    start_run(1'b1, 11'h008);
    #(5120.0 * core_period_ns);
    wait_done(40000.0, 0, status);
    expect_clean(status, "quick run of FFT0");

    // A 32-bit macro further down the order
    start_run(1'b1, 11'h004);
    #(5120.0 * core_period_ns);
    wait_done(40000.0, 0, status);
    expect_log(status, 11'h004, 4'd2, 9'h1B7, 9, "quick run of DLY1");

    // Quick run of all macros: ENV is logged, ENV, DLY0 and DLY1 are flagged
    start_run(1'b1, 11'h7FF);
    #(53788.0 * core_period_ns);
    wait_done(40000.0, 0, status);
    expect_log(status, 11'h007, 4'd0, env_address, 21, "quick run of all macros");

    finish_run();
  end

endmodule

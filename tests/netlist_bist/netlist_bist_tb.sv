// ============================================================================
// netlist_bist_tb.sv
// March C- of all macros on the final netlist through the TAP
// ============================================================================

`timescale 1ns/1ps

module netlist_bist_tb;

  // ==========================================================================
  // Pads and clocks
  // ==========================================================================

  localparam realtime CORE_PERIOD = 8.398;

  logic       core_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n    = 1'b0;
  wire        tnr_agc;
  wire        host_clk;
  wire  [3:0] host_data;
  wire        host_frame;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire        jtag_trst_n;
  wire  [1:0] scan_out;

  // The mbist mode runs on core_clk and jtag_tck only, so tnr_clk is held low.
  ratingen dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .tnr_clk     (1'b0),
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

  initial begin
    #(2.0);
    forever begin
      core_clk = !core_clk;
      #(CORE_PERIOD / 2.0);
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
  // Run options
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h11B0_C001;

  logic [10:0] selection     = 11'h7FF;
  bit          fault_on      = 1'b0;
  bit          inject        = 1'b1;
  int          fault_macro   = 5;
  logic [8:0]  fault_address = 9'h16D;
  int          fault_bit     = 44;
  logic        fault_value   = 1'b0;
  bit          spoil         = 1'b0;

  initial begin
    if ($value$plusargs("select=%h", selection)) begin
      $display("selection %03h", selection);
    end
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      fault_on = 1'b1;
      void'($value$plusargs("fault_address=%h", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
    end
    inject = !$test$plusargs("no_inject");
    spoil  = $test$plusargs("spoil");
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("CHECK FAIL: %s (at %0.1f ns)", message, $realtime);
    end
  endtask

  // ==========================================================================
  // Stuck bit in one 64-bit macro
  // ==========================================================================

  // The kit model's array cannot be forced word by word in Icarus, so the
  // cell is rewritten to its stuck value on every falling edge of core_clk.
  // Writes and reads both happen on the rising edge, so every read of the
  // word sees the stuck value whatever was written before.
  always @(negedge core_clk) begin
    if (fault_on && inject) begin
      case (fault_macro)
        3:  dut.\u_core.FFT0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        4:  dut.\u_core.FFT1.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        5:  dut.\u_core.FFT2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        6:  dut.\u_core.FFT3.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        7:  dut.\u_core.EQ0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        8:  dut.\u_core.EQ1.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        9:  dut.\u_core.EQ2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        10: dut.\u_core.EQ3.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // March C- at the macro pins
  // ==========================================================================

  march_monitor #(.NAME("ENV"), .WORDS(256), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_env (
    .clk       (dut.\u_core.ENV.u_sram .A_BIST_CLK),
    .selected  (selection[0]),
    .bist_en   (dut.\u_core.ENV.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.ENV.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.ENV.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.ENV.u_sram .A_BIST_REN),
    .bist_addr ({1'b0, dut.\u_core.ENV.u_sram .A_BIST_ADDR}),
    .bist_din  (dut.\u_core.ENV.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("DLY0"), .WORDS(512), .WIDTH(32), .BACKGROUNDS(6)) u_monitor_dly0 (
    .clk       (dut.\u_core.DLY0.u_sram .A_BIST_CLK),
    .selected  (selection[1]),
    .bist_en   (dut.\u_core.DLY0.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.DLY0.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.DLY0.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.DLY0.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.DLY0.u_sram .A_BIST_ADDR),
    .bist_din  ({32'd0, dut.\u_core.DLY0.u_sram .A_BIST_DIN})
  );

  march_monitor #(.NAME("DLY1"), .WORDS(512), .WIDTH(32), .BACKGROUNDS(6)) u_monitor_dly1 (
    .clk       (dut.\u_core.DLY1.u_sram .A_BIST_CLK),
    .selected  (selection[2]),
    .bist_en   (dut.\u_core.DLY1.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.DLY1.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.DLY1.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.DLY1.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.DLY1.u_sram .A_BIST_ADDR),
    .bist_din  ({32'd0, dut.\u_core.DLY1.u_sram .A_BIST_DIN})
  );

  march_monitor #(.NAME("FFT0"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_fft0 (
    .clk       (dut.\u_core.FFT0.u_sram .A_BIST_CLK),
    .selected  (selection[3]),
    .bist_en   (dut.\u_core.FFT0.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.FFT0.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.FFT0.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.FFT0.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.FFT0.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.FFT0.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("FFT1"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_fft1 (
    .clk       (dut.\u_core.FFT1.u_sram .A_BIST_CLK),
    .selected  (selection[4]),
    .bist_en   (dut.\u_core.FFT1.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.FFT1.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.FFT1.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.FFT1.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.FFT1.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.FFT1.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("FFT2"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_fft2 (
    .clk       (dut.\u_core.FFT2.u_sram .A_BIST_CLK),
    .selected  (selection[5]),
    .bist_en   (dut.\u_core.FFT2.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.FFT2.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.FFT2.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.FFT2.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.FFT2.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.FFT2.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("FFT3"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_fft3 (
    .clk       (dut.\u_core.FFT3.u_sram .A_BIST_CLK),
    .selected  (selection[6]),
    .bist_en   (dut.\u_core.FFT3.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.FFT3.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.FFT3.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.FFT3.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.FFT3.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.FFT3.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("EQ0"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_eq0 (
    .clk       (dut.\u_core.EQ0.u_sram .A_BIST_CLK),
    .selected  (selection[7]),
    .bist_en   (dut.\u_core.EQ0.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.EQ0.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.EQ0.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.EQ0.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.EQ0.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.EQ0.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("EQ1"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_eq1 (
    .clk       (dut.\u_core.EQ1.u_sram .A_BIST_CLK),
    .selected  (selection[8]),
    .bist_en   (dut.\u_core.EQ1.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.EQ1.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.EQ1.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.EQ1.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.EQ1.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.EQ1.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("EQ2"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_eq2 (
    .clk       (dut.\u_core.EQ2.u_sram .A_BIST_CLK),
    .selected  (selection[9]),
    .bist_en   (dut.\u_core.EQ2.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.EQ2.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.EQ2.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.EQ2.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.EQ2.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.EQ2.u_sram .A_BIST_DIN)
  );

  march_monitor #(.NAME("EQ3"), .WORDS(512), .WIDTH(64), .BACKGROUNDS(7)) u_monitor_eq3 (
    .clk       (dut.\u_core.EQ3.u_sram .A_BIST_CLK),
    .selected  (selection[10]),
    .bist_en   (dut.\u_core.EQ3.u_sram .A_BIST_EN),
    .bist_men  (dut.\u_core.EQ3.u_sram .A_BIST_MEN),
    .bist_wen  (dut.\u_core.EQ3.u_sram .A_BIST_WEN),
    .bist_ren  (dut.\u_core.EQ3.u_sram .A_BIST_REN),
    .bist_addr (dut.\u_core.EQ3.u_sram .A_BIST_ADDR),
    .bist_din  (dut.\u_core.EQ3.u_sram .A_BIST_DIN)
  );

  // Progress every 50 us of simulated time
  initial begin
    forever begin
      #(50000.0);
      $display("at %0.0f us: %0d operations at the macro pins", $realtime / 1000.0,
               u_monitor_env.operations + u_monitor_dly0.operations + u_monitor_dly1.operations +
               u_monitor_fft0.operations + u_monitor_fft1.operations + u_monitor_fft2.operations +
               u_monitor_fft3.operations + u_monitor_eq0.operations + u_monitor_eq1.operations +
               u_monitor_eq2.operations + u_monitor_eq3.operations);
      $fflush;
    end
  end

  // ==========================================================================
  // TAP access
  // ==========================================================================

  typedef struct packed {
    logic [63:0] syndrome;
    logic        operation;
    logic [2:0]  element;
    logic [2:0]  background;
    logic [8:0]  address;
    logic [3:0]  macro;
    logic        log_valid;
    logic [10:0] fail;
    logic        pending;
    logic        aborted;
    logic        busy;
    logic        done;
  } status_t;

  task automatic load_ir(input logic [3:0] code);
    logic [127:0] captured;
    u_jtag.shift_ir(4, {124'h0, code}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic read_status(output status_t status);
    logic [127:0] captured;
    u_jtag.shift_dr(100, 128'h0, captured);
    status = captured[99:0];
  endtask

  function automatic string status_text(input status_t status);
    return $sformatf({"DONE %0d BUSY %0d ABORTED %0d PENDING %0d FAIL %03h LOG_VALID %0d MACRO %0d ",
                      "ADDRESS %03h BACKGROUND %0d ELEMENT %0d OPERATION %0d SYNDROME %016h"},
                     status.done, status.busy, status.aborted, status.pending, status.fail, status.log_valid,
                     status.macro, status.address, status.background, status.element, status.operation,
                     status.syndrome);
  endfunction

  // ==========================================================================
  // Expected status
  // ==========================================================================

  // The stuck cell fails at the first read of its word, in background and
  // element order, whose expected bit differs from the stuck value.
  function automatic status_t expected_status();
    status_t status;
    bit      found;
    logic    expected_bit;
    status       = '0;
    status.done  = 1'b1;
    if (!fault_on || !selection[fault_macro]) begin
      return status;
    end
    status.fail              = 11'h001 << fault_macro;
    status.log_valid         = 1'b1;
    status.macro             = 4'(fault_macro);
    status.address           = fault_address;
    status.syndrome          = 64'h1 << fault_bit;
    found                    = 1'b0;
    for (int background = 0; background < 7 && !found; background++) begin
      for (int element = 1; element <= 5 && !found; element++) begin
        expected_bit = ((background == 0) ? 1'b0 : 1'((fault_bit >> (background - 1)) & 1)) ^
                       ((element == 2) || (element == 4));
        if (expected_bit != fault_value) begin
          found             = 1'b1;
          status.background = 3'(background);
          status.element    = 3'(element);
          status.operation  = (element == 2) || (element == 4);
        end
      end
    end
    if (spoil) begin
      status.address = status.address ^ 9'h001;
    end
    return status;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int macro_cycles [0:10] = '{17920, 30720, 30720, 35840, 35840, 35840, 35840, 35840, 35840, 35840, 35840};

  initial begin
    status_t      status;
    status_t      expected;
    logic [127:0] captured;
    realtime      start_time;
    realtime      limit;
    bit           busy_seen;
    int           polls;
    int           operations;

    #(1.0);
    if (fault_on) begin
      $display("fault: macro %0d, word %03h, bit %0d stuck at %0d, injected %0d", fault_macro, fault_address,
               fault_bit, fault_value, inject);
      check(fault_macro >= 3 && fault_macro <= 10 && fault_bit >= 0 && fault_bit < 64,
            "fault outside the FFT and EQ macros");
    end

    // Power-on reset of the core and the TAP
    u_jtag.jtag_trst_n = 1'b0;
    #(1000.0);
    @(negedge jtag_tck);
    u_jtag.jtag_tms    = 1'b0;
    u_jtag.jtag_trst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    rst_n = 1'b1;
    u_jtag.idle(4);

    // IDCODE through the pads
    load_ir(IR_IDCODE);
    u_jtag.shift_dr(32, 128'h0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE %08h, expected %08h", captured[31:0], IDCODE));

    // Start: START set, ABORT and QUICK clear, SELECT of the run
    load_ir(IR_MBIST_CTRL);
    u_jtag.shift_dr(14, {114'h0, selection, 1'b0, 1'b0, 1'b1}, captured);
    start_time = $realtime;

    // Poll MBIST_STATUS until DONE, with a limit of twice the run length
    limit = 28.0;
    for (int index = 0; index < 11; index++) begin
      limit += selection[index] ? macro_cycles[index] : 0;
    end
    limit     = 2.0 * limit * CORE_PERIOD + 100000.0;
    busy_seen = 1'b0;
    polls     = 0;
    load_ir(IR_MBIST_STATUS);
    do begin
      u_jtag.idle(500);
      read_status(status);
      polls++;
      busy_seen |= status.busy;
    end while (!status.done && $realtime - start_time < limit);
    $display("DONE after %0.1f us and %0d status reads", ($realtime - start_time) / 1000.0, polls);
    check(status.done, $sformatf("DONE not seen within %0.1f us", limit / 1000.0));
    check(busy_seen, "BUSY never seen during the run");

    // First-fail log and flags
    expected = expected_status();
    $display("status:   %s", status_text(status));
    $display("expected: %s", status_text(expected));
    check(status == expected, "status differs from the expected status");

    // March C- on the macro pins
    operations = 0;
    `define MONITOR_SUMMARY(monitor) \
      $display("%-4s %6d operations, %6d writes, A_BIST_EN high %6d cycles, first at %10.1f ns, last at %10.1f ns", \
               monitor.NAME, monitor.operations, monitor.writes, monitor.enable_cycles, monitor.first_time, \
               monitor.last_time); \
      operations += monitor.operations; \
      check(monitor.complete(), $sformatf("%s: March C- at the pins incomplete or wrong (%0d of %0d operations)", \
                                          monitor.NAME, monitor.operations, monitor.expected_operations()));
    `MONITOR_SUMMARY(u_monitor_env)
    `MONITOR_SUMMARY(u_monitor_dly0)
    `MONITOR_SUMMARY(u_monitor_dly1)
    `MONITOR_SUMMARY(u_monitor_fft0)
    `MONITOR_SUMMARY(u_monitor_fft1)
    `MONITOR_SUMMARY(u_monitor_fft2)
    `MONITOR_SUMMARY(u_monitor_fft3)
    `MONITOR_SUMMARY(u_monitor_eq0)
    `MONITOR_SUMMARY(u_monitor_eq1)
    `MONITOR_SUMMARY(u_monitor_eq2)
    `MONITOR_SUMMARY(u_monitor_eq3)
    $display("%0d operations at the macro pins", operations);

    $display("netlist_bist: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("NETLIST BIST PASS");
    end else begin
      $display("NETLIST BIST FAIL");
    end
    $finish;
  end

endmodule

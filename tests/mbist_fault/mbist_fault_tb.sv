// ============================================================================
// mbist_fault_tb.sv
// MBIST fault injection testbench through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_fault_tb;

  localparam realtime CORE_HALF = 4.199;
  localparam realtime TCK_HALF  = 50.0;

  // Expected run lengths in core cycles, from acceptance to done
  localparam int CYCLES_ALL_FULL  = 366108;
  localparam int CYCLES_ALL_QUICK = 53788;
  localparam int CYCLES_EQ2_FULL  = 35868;

  // Status register fields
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

  logic        clk;
  logic        rst_n;
  logic        core_rst_n;
  logic        jtag_tck;
  logic        jtag_trst_n;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;

  logic        mbist_request;
  logic        mbist_abort;
  logic [10:0] mbist_select;
  logic        mbist_quick;
  logic        mbist_acknowledge;
  logic        mbist_done;
  logic        mbist_busy;
  logic        mbist_aborted;
  logic [10:0] mbist_fail;
  logic        mbist_log_valid;
  logic [3:0]  mbist_log_macro;
  logic [8:0]  mbist_log_address;
  logic [2:0]  mbist_log_background;
  logic [2:0]  mbist_log_element;
  logic        mbist_log_operation;
  logic [63:0] mbist_log_syndrome;
  logic        func_hold;

  logic [10:0]       bist_en;
  logic [10:0]       bist_men;
  logic [10:0]       bist_wen;
  logic [10:0][8:0]  bist_addr;
  logic [10:0][63:0] bist_din;
  logic [10:0][63:0] dout;
  logic [7:0]        env_bist_addr;
  logic [31:0]       dly0_bist_din;
  logic [31:0]       dly1_bist_din;
  logic [31:0]       dly0_dout;
  logic [31:0]       dly1_dout;

  int  errors;
  bit  fault_off;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    jtag_tck = 1'b0;
    forever #(TCK_HALF) jtag_tck = ~jtag_tck;
  end

  // Core reset synchronizer for mbist, as rst_sync does
  logic [1:0] core_sync_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_q <= 2'b00;
    end else begin
      core_sync_q <= {core_sync_q[0], 1'b1};
    end
  end
  assign core_rst_n = core_sync_q[1];

  // Design under test
  jtag_tap u_jtag_tap (
    .jtag_tck             (jtag_tck),
    .jtag_trst_n          (jtag_trst_n),
    .jtag_tms             (jtag_tms),
    .jtag_tdi             (jtag_tdi),
    .jtag_tdo             (jtag_tdo),
    .mbist_request        (mbist_request),
    .mbist_abort          (mbist_abort),
    .mbist_select         (mbist_select),
    .mbist_quick          (mbist_quick),
    .mbist_acknowledge    (mbist_acknowledge),
    .mbist_done           (mbist_done),
    .mbist_busy           (mbist_busy),
    .mbist_aborted        (mbist_aborted),
    .mbist_fail           (mbist_fail),
    .mbist_log_valid      (mbist_log_valid),
    .mbist_log_macro      (mbist_log_macro),
    .mbist_log_address    (mbist_log_address),
    .mbist_log_background (mbist_log_background),
    .mbist_log_element    (mbist_log_element),
    .mbist_log_operation  (mbist_log_operation),
    .mbist_log_syndrome   (mbist_log_syndrome)
  );

  mbist u_mbist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (1'b0),
    .mbist_request        (mbist_request),
    .mbist_abort          (mbist_abort),
    .mbist_select         (mbist_select),
    .mbist_quick          (mbist_quick),
    .mbist_acknowledge    (mbist_acknowledge),
    .mbist_done           (mbist_done),
    .mbist_busy           (mbist_busy),
    .mbist_aborted        (mbist_aborted),
    .mbist_fail           (mbist_fail),
    .mbist_log_valid      (mbist_log_valid),
    .mbist_log_macro      (mbist_log_macro),
    .mbist_log_address    (mbist_log_address),
    .mbist_log_background (mbist_log_background),
    .mbist_log_element    (mbist_log_element),
    .mbist_log_operation  (mbist_log_operation),
    .mbist_log_syndrome   (mbist_log_syndrome),
    .func_hold            (func_hold),
    .env_bist_en          (bist_en[0]),
    .env_bist_men         (bist_men[0]),
    .env_bist_wen         (bist_wen[0]),
    .env_bist_addr        (env_bist_addr),
    .env_bist_din         (bist_din[0]),
    .env_dout             (dout[0]),
    .dly0_bist_en         (bist_en[1]),
    .dly0_bist_men        (bist_men[1]),
    .dly0_bist_wen        (bist_wen[1]),
    .dly0_bist_addr       (bist_addr[1]),
    .dly0_bist_din        (dly0_bist_din),
    .dly0_dout            (dly0_dout),
    .dly1_bist_en         (bist_en[2]),
    .dly1_bist_men        (bist_men[2]),
    .dly1_bist_wen        (bist_wen[2]),
    .dly1_bist_addr       (bist_addr[2]),
    .dly1_bist_din        (dly1_bist_din),
    .dly1_dout            (dly1_dout),
    .fft0_bist_en         (bist_en[3]),
    .fft0_bist_men        (bist_men[3]),
    .fft0_bist_wen        (bist_wen[3]),
    .fft0_bist_addr       (bist_addr[3]),
    .fft0_bist_din        (bist_din[3]),
    .fft0_dout            (dout[3]),
    .fft1_bist_en         (bist_en[4]),
    .fft1_bist_men        (bist_men[4]),
    .fft1_bist_wen        (bist_wen[4]),
    .fft1_bist_addr       (bist_addr[4]),
    .fft1_bist_din        (bist_din[4]),
    .fft1_dout            (dout[4]),
    .fft2_bist_en         (bist_en[5]),
    .fft2_bist_men        (bist_men[5]),
    .fft2_bist_wen        (bist_wen[5]),
    .fft2_bist_addr       (bist_addr[5]),
    .fft2_bist_din        (bist_din[5]),
    .fft2_dout            (dout[5]),
    .fft3_bist_en         (bist_en[6]),
    .fft3_bist_men        (bist_men[6]),
    .fft3_bist_wen        (bist_wen[6]),
    .fft3_bist_addr       (bist_addr[6]),
    .fft3_bist_din        (bist_din[6]),
    .fft3_dout            (dout[6]),
    .eq0_bist_en          (bist_en[7]),
    .eq0_bist_men         (bist_men[7]),
    .eq0_bist_wen         (bist_wen[7]),
    .eq0_bist_addr        (bist_addr[7]),
    .eq0_bist_din         (bist_din[7]),
    .eq0_dout             (dout[7]),
    .eq1_bist_en          (bist_en[8]),
    .eq1_bist_men         (bist_men[8]),
    .eq1_bist_wen         (bist_wen[8]),
    .eq1_bist_addr        (bist_addr[8]),
    .eq1_bist_din         (bist_din[8]),
    .eq1_dout             (dout[8]),
    .eq2_bist_en          (bist_en[9]),
    .eq2_bist_men         (bist_men[9]),
    .eq2_bist_wen         (bist_wen[9]),
    .eq2_bist_addr        (bist_addr[9]),
    .eq2_bist_din         (bist_din[9]),
    .eq2_dout             (dout[9]),
    .eq3_bist_en          (bist_en[10]),
    .eq3_bist_men         (bist_men[10]),
    .eq3_bist_wen         (bist_wen[10]),
    .eq3_bist_addr        (bist_addr[10]),
    .eq3_bist_din         (bist_din[10]),
    .eq3_dout             (dout[10])
  );

  assign bist_addr[0]     = {1'b0, env_bist_addr};
  assign bist_din[1]      = {32'd0, dly0_bist_din};
  assign bist_din[2]      = {32'd0, dly1_bist_din};
  assign dout[1]          = {32'd0, dly0_dout};
  assign dout[2]          = {32'd0, dly1_dout};

  // Functional traffic on EQ2, held in reset by func_hold like the core
  logic       func_rst_in_n;
  logic [1:0] func_sync_q;
  logic       func_rst_n;
  logic       func_men;
  logic       func_wen;
  logic [8:0] func_addr;
  logic [63:0] func_din;
  logic [5:0] func_count_q;
  logic [1:0] func_read_q;
  logic [1:0][63:0] func_expect_q;
  int         func_reads;

  assign func_rst_in_n = core_rst_n & ~func_hold;

  always_ff @(posedge clk or negedge func_rst_in_n) begin
    if (!func_rst_in_n) begin
      func_sync_q <= 2'b00;
    end else begin
      func_sync_q <= {func_sync_q[0], 1'b1};
    end
  end
  assign func_rst_n = func_sync_q[1];

  function automatic logic [63:0] func_word(input logic [3:0] index);
    return {16'hF00D, 12'h0, index, 16'h5A5A, 12'h0, ~index};
  endfunction

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      func_count_q  <= '0;
      func_read_q   <= '0;
      func_expect_q <= '0;
    end else begin
      func_count_q  <= func_count_q + 6'd1;
      func_read_q   <= {func_read_q[0], func_count_q[4]};
      func_expect_q <= {func_expect_q[0], func_word(func_count_q[3:0])};
    end
  end

  // Writes 0x100 to 0x10F, then reads them back, over and over
  assign func_men  = func_rst_n;
  assign func_wen  = ~func_count_q[4];
  assign func_addr = {5'h10, func_count_q[3:0]};
  assign func_din  = func_word(func_count_q[3:0]);

  always @(posedge clk) begin
    if (func_rst_n && func_read_q[1]) begin
      func_reads++;
      if (dout[9] !== func_expect_q[1]) begin
        errors++;
        $display("ERROR functional read of EQ2 gave %h, expected %h", dout[9], func_expect_q[1]);
      end
    end
  end

  // Memory wrappers
  logic zero;
  assign zero = 1'b0;

  sram_256x64 ENV (
    .clk (clk), .rst_n (core_rst_n), .men (zero), .wen (zero), .addr (8'd0), .din (64'd0), .dout (dout[0]),
    .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]), .bist_addr (env_bist_addr),
    .bist_din (bist_din[0])
  );

  sram_512x32 DLY0 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (32'd0), .dout (dly0_dout),
    .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]), .bist_addr (bist_addr[1]),
    .bist_din (dly0_bist_din)
  );

  sram_512x32 DLY1 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (32'd0), .dout (dly1_dout),
    .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen[2]), .bist_addr (bist_addr[2]),
    .bist_din (dly1_bist_din)
  );

  sram_512x64 FFT0 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[3]),
    .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen[3]), .bist_addr (bist_addr[3]),
    .bist_din (bist_din[3])
  );

  sram_512x64 FFT1 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[4]),
    .bist_en (bist_en[4]), .bist_men (bist_men[4]), .bist_wen (bist_wen[4]), .bist_addr (bist_addr[4]),
    .bist_din (bist_din[4])
  );

  sram_512x64 FFT2 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[5]),
    .bist_en (bist_en[5]), .bist_men (bist_men[5]), .bist_wen (bist_wen[5]), .bist_addr (bist_addr[5]),
    .bist_din (bist_din[5])
  );

  sram_512x64 FFT3 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[6]),
    .bist_en (bist_en[6]), .bist_men (bist_men[6]), .bist_wen (bist_wen[6]), .bist_addr (bist_addr[6]),
    .bist_din (bist_din[6])
  );

  sram_512x64 EQ0 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[7]),
    .bist_en (bist_en[7]), .bist_men (bist_men[7]), .bist_wen (bist_wen[7]), .bist_addr (bist_addr[7]),
    .bist_din (bist_din[7])
  );

  sram_512x64 EQ1 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[8]),
    .bist_en (bist_en[8]), .bist_men (bist_men[8]), .bist_wen (bist_wen[8]), .bist_addr (bist_addr[8]),
    .bist_din (bist_din[8])
  );

  sram_512x64 EQ2 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (func_men), .wen (func_wen), .addr (func_addr), .din (func_din),
    .dout (dout[9]), .bist_en (bist_en[9]), .bist_men (bist_men[9]), .bist_wen (bist_wen[9]),
    .bist_addr (bist_addr[9]), .bist_din (bist_din[9])
  );

  sram_512x64 EQ3 (
    .clk (clk), .rst_n (core_rst_n), .test_enable (zero), .men (zero), .wen (zero), .addr (9'd0), .din (64'd0), .dout (dout[10]),
    .bist_en (bist_en[10]), .bist_men (bist_men[10]), .bist_wen (bist_wen[10]), .bist_addr (bist_addr[10]),
    .bist_din (bist_din[10])
  );

  // Macro pin monitor
  // A_BIST_EN may change only with both ports idle in the cycle before, the
  // cycle of the change and the cycle after, and only under func_hold.
  logic [10:0] bist_en_q;
  logic [10:0] bist_men_q;
  logic        func_men_q;
  logic [10:0] guard_q;
  int          switches;

  always @(posedge clk) begin
    for (int index = 0; index < 11; index++) begin
      if (guard_q[index] && (bist_men[index] || (index == 9 && func_men))) begin
        errors++;
        $display("ERROR macro %0d: access in the cycle after A_BIST_EN switched", index);
      end
      if (bist_en[index] !== bist_en_q[index] && core_rst_n && $time > 0) begin
        switches++;
        if (bist_men[index] || bist_men_q[index] || (index == 9 && (func_men || func_men_q))) begin
          errors++;
          $display("ERROR macro %0d: A_BIST_EN switched next to an access", index);
        end
      end
      if (bist_en[index] && !func_hold) begin
        errors++;
        $display("ERROR macro %0d: A_BIST_EN high without func_hold", index);
      end
      if (bist_en[index] == 1'b0 && bist_men[index]) begin
        errors++;
        $display("ERROR macro %0d: BIST access with A_BIST_EN low", index);
      end
    end
    if (func_men && func_hold) begin
      errors++;
      $display("ERROR functional access on EQ2 under func_hold");
    end
    guard_q    <= (bist_en ^ bist_en_q) & {11{core_rst_n}};
    bist_en_q  <= bist_en;
    bist_men_q <= bist_men;
    func_men_q <= func_men;
  end

  // Run length in core cycles
  int   cycle_count;
  int   run_cycles;
  logic counting;

  always @(posedge clk) begin
    if (u_mbist.accept) begin
      counting    <= 1'b1;
      cycle_count <= 1;
    end else if (counting) begin
      cycle_count <= cycle_count + 1;
      if (u_mbist.done_q == 1'b0 && u_mbist.state_q == 3'd7 && !u_mbist.acknowledge_q) begin
        run_cycles <= cycle_count + 1;
        counting   <= 1'b0;
      end
    end
  end

  // TAP driver
  // TMS and TDI change on the falling edge, TDO is sampled before the rising edge.
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF - 2.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic shift(input logic is_ir, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    if (is_ir) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [127:0] unused;
    shift(1'b1, 4, {124'd0, code}, unused);
  endtask

  task automatic write_control(input logic start, input logic abort, input logic quick, input logic [10:0] select);
    logic [127:0] unused;
    instruction(4'b1000);
    shift(1'b0, 14, {114'd0, select, quick, abort, start}, unused);
  endtask

  task automatic read_status(output status_t status);
    logic [127:0] data;
    instruction(4'b1001);
    shift(1'b0, 100, '0, data);
    status = data[99:0];
  endtask

  task automatic wait_done(input int limit_us, output status_t status);
    int waited;
    waited = 0;
    read_status(status);
    while (!status.done && waited < limit_us) begin
      #(20us);
      waited += 20;
      read_status(status);
    end
    if (!status.done) begin
      errors++;
      $display("ERROR no DONE after %0d us", limit_us);
    end
  endtask

  task automatic run(input logic quick, input logic [10:0] select, input int limit_us, output status_t status);
    write_control(1'b1, 1'b0, quick, select);
    wait_done(limit_us, status);
  endtask

  task automatic expect_log(input string name, input status_t status, input logic [10:0] fail,
                            input logic [3:0] macro, input logic [8:0] address, input logic [2:0] element,
                            input logic operation, input logic [2:0] background, input logic [63:0] syndrome);
    logic ok;
    ok = status.done && !status.busy && !status.aborted && status.fail == fail && status.log_valid
         && status.macro == macro && status.address == address && status.element == element
         && status.operation == operation && status.background == background && status.syndrome == syndrome;
    $display("%s: fail %03h macro %0d address %03h element %0d operation r%0d background %0d syndrome %016h",
             name, status.fail, status.macro, status.address, status.element, status.operation,
             status.background, status.syndrome);
    if (!ok) begin
      errors++;
      $display("ERROR %s: expected fail %03h macro %0d address %03h element %0d operation r%0d background %0d",
               name, fail, macro, address, element, operation, background);
      $display("ERROR %s: expected syndrome %016h", name, syndrome);
    end
  endtask

  task automatic expect_pass(input string name, input status_t status, input logic aborted);
    $display("%s: done %0d busy %0d aborted %0d fail %03h log valid %0d", name, status.done, status.busy,
             status.aborted, status.fail, status.log_valid);
    if (!status.done || status.busy || status.aborted != aborted || status.fail != '0 || status.log_valid) begin
      errors++;
      $display("ERROR %s: expected done, no fail, aborted %0d", name, aborted);
    end
  endtask

  task automatic expect_cycles(input string name, input int expected);
    $display("%s: %0d core cycles from acceptance to done (%.1f us)", name, run_cycles,
             run_cycles * 2 * CORE_HALF / 1000.0);
    if (run_cycles != expected) begin
      errors++;
      $display("ERROR %s: expected %0d cycles", name, expected);
    end
  endtask

  task automatic set_fault(input int kind, input logic [8:0] address, input int bit_index, input logic value,
                           input int aggressor);
    EQ2.u_sram.fault_kind    = fault_off ? 0 : kind;
    EQ2.u_sram.fault_address = address;
    EQ2.u_sram.fault_bit     = bit_index;
    EQ2.u_sram.fault_value   = value;
    EQ2.u_sram.aggressor_bit = aggressor;
  endtask

  task automatic check_functional(input string name);
    int reads_before;
    reads_before = func_reads;
    repeat (200) @(posedge clk);
    if (func_reads - reads_before < 50) begin
      errors++;
      $display("ERROR %s: functional traffic on EQ2 did not resume", name);
    end
  endtask

  // Scenarios
  status_t      status;
  logic [127:0] data;
  localparam logic [10:0] ALL = 11'h7FF;
  localparam logic [10:0] EQ2_ONLY = 11'h200;

  initial begin
    errors      = 0;
    switches    = 0;
    func_reads  = 0;
    counting    = 1'b0;
    cycle_count = 0;
    run_cycles  = 0;
    bist_en_q   = '0;
    bist_men_q  = '0;
    func_men_q  = 1'b0;
    guard_q     = '0;
    fault_off   = $test$plusargs("fault_off");
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    set_fault(0, 9'd0, 0, 1'b0, 0);
    #(1us);
    rst_n       = 1'b1;
    jtag_trst_n = 1'b1;
    idle(2);

    // Identification and bypass
    shift(1'b0, 32, '0, data);
    $display("IDCODE %08h", data[31:0]);
    if (data[31:0] != 32'h11B0_C001) begin
      errors++;
      $display("ERROR IDCODE, expected 11b0c001");
    end
    instruction(4'b1111);
    shift(1'b0, 8, {120'd0, 8'b1011_0010}, data);
    if (data[7:0] != 8'b0110_0100) begin
      errors++;
      $display("ERROR BYPASS gave %b", data[7:0]);
    end

    // Every macro, every background, no fault
    check_functional("before MBIST");
    run(1'b0, ALL, 4000, status);
    expect_pass("all macros, no fault", status, 1'b0);
    expect_cycles("all macros", CYCLES_ALL_FULL);
    check_functional("after MBIST");

    // Stuck-at 1
    set_fault(1, 9'h123, 37, 1'b1, 0);
    run(1'b0, EQ2_ONLY, 500, status);
    expect_log("stuck-at 1", status, EQ2_ONLY, 4'd9, 9'h123, 3'd1, 1'b0, 3'd0, 64'd1 << 37);
    expect_cycles("EQ2", CYCLES_EQ2_FULL);

    // Transition fault, rising
    set_fault(2, 9'h0A5, 5, 1'b0, 0);
    run(1'b0, EQ2_ONLY, 500, status);
    expect_log("transition", status, EQ2_ONLY, 4'd9, 9'h0A5, 3'd2, 1'b1, 3'd0, 64'd1 << 5);

    // Stuck-at 0 in a quick run of every macro
    set_fault(1, 9'h1FF, 63, 1'b0, 0);
    run(1'b1, ALL, 1000, status);
    expect_log("stuck-at 0", status, EQ2_ONLY, 4'd9, 9'h1FF, 3'd2, 1'b1, 3'd0, 64'd1 << 63);
    expect_cycles("quick run", CYCLES_ALL_QUICK);

    // Coupling inside the word, found by background 1 only
    set_fault(3, 9'h040, 5, 1'b0, 4);
    run(1'b0, EQ2_ONLY, 500, status);
    expect_log("state coupling", status, EQ2_ONLY, 4'd9, 9'h040, 3'd1, 1'b0, 3'd1, 64'd1 << 5);
    set_fault(0, 9'd0, 0, 1'b0, 0);

    // Abort by the ABORT bit in mid-run
    write_control(1'b1, 1'b0, 1'b0, ALL);
    #(200us);
    write_control(1'b0, 1'b1, 1'b0, ALL);
    wait_done(100, status);
    expect_pass("abort bit", status, 1'b1);
    write_control(1'b0, 1'b0, 1'b0, ALL);
    check_functional("after abort");

    // jtag_trst_n during a BIST write to EQ2
    write_control(1'b1, 1'b0, 1'b0, EQ2_ONLY);
    wait (bist_men[9] && bist_wen[9] && u_mbist.element_q == 3'd3);
    #(1.3);
    jtag_trst_n = 1'b0;
    #(300);
    jtag_trst_n = 1'b1;
    if (!u_mbist.aborted_q) begin
      errors++;
      $display("ERROR jtag_trst_n did not abort the run");
    end
    // First TCK cycle after the release leaves Test-Logic-Reset
    idle(1);
    read_status(status);
    while (!status.done) begin
      read_status(status);
    end
    expect_pass("jtag_trst_n", status, 1'b1);
    check_functional("after jtag_trst_n");

    // rst_n in mid-run, with the request already acknowledged
    write_control(1'b1, 1'b0, 1'b0, EQ2_ONLY);
    #(50us);
    @(posedge clk);
    #(1.1);
    rst_n = 1'b0;
    #(1);
    if (func_hold || bist_en != '0) begin
      errors++;
      $display("ERROR rst_n left func_hold or A_BIST_EN high");
    end
    #(500);
    rst_n = 1'b1;
    repeat (2000) @(posedge clk);
    if (u_mbist.busy_q) begin
      errors++;
      $display("ERROR a run restarted after rst_n");
    end
    read_status(status);
    $display("rst_n in mid-run: done %0d busy %0d pending %0d fail %03h", status.done, status.busy, status.pending,
             status.fail);
    if (status.done || status.busy || status.pending || status.fail != '0) begin
      errors++;
      $display("ERROR status after rst_n");
    end

    // rst_n while the request is still pending
    // The request rises on Update-DR, and rst_n falls before mbist can see it.
    instruction(4'b1000);
    fork
      shift(1'b0, 14, {114'd0, EQ2_ONLY, 1'b0, 1'b0, 1'b1}, data);
      begin
        wait (mbist_request);
        rst_n = 1'b0;
      end
    join
    #(2us);
    if (!mbist_request) begin
      errors++;
      $display("ERROR request was not pending over rst_n");
    end
    rst_n = 1'b1;
    repeat (4000) @(posedge clk);
    if (u_mbist.busy_q || func_hold || mbist_request) begin
      errors++;
      $display("ERROR pending request restarted a run or was not withdrawn after rst_n");
    end else begin
      $display("rst_n with a pending request: acknowledged and ignored");
    end

    // Start in the first cycles after rst_n ends
    // rst_n is released in Update-DR, half a TCK period before the request rises.
    rst_n = 1'b0;
    instruction(4'b1000);
    fork
      shift(1'b0, 14, {114'd0, EQ2_ONLY, 1'b1, 1'b0, 1'b1}, data);
      begin
        wait (u_jtag_tap.state_q == 4'd8);
        @(negedge jtag_tck);
        rst_n = 1'b1;
      end
    join
    wait_done(100, status);
    expect_pass("start right after rst_n", status, 1'b0);
    check_functional("after rst_n");

    $display("A_BIST_EN switches checked: %0d, functional reads checked: %0d", switches, func_reads);
    if (errors == 0) begin
      $display("PASS mbist_fault");
      $finish;
    end else begin
      $display("FAIL mbist_fault: %0d errors", errors);
      $fatal(1, "mbist_fault failed");
    end
  end

  // Watchdog
  initial begin
    #(20ms);
    $display("FAIL mbist_fault: time-out");
    $fatal(1, "time-out");
  end

endmodule

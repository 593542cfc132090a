// ============================================================================
// jtag_tap.sv
// Test access port with IDCODE and MBIST registers
// ============================================================================

module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // Requests towards mbist
  output logic        mbist_request,
  output logic        mbist_abort,
  output logic [10:0] mbist_select,
  output logic        mbist_quick,

  // Status from mbist, core_clk domain
  input  logic        mbist_acknowledge,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic        mbist_aborted,
  input  logic [10:0] mbist_fail,
  input  logic        mbist_log_valid,
  input  logic [3:0]  mbist_log_macro,
  input  logic [8:0]  mbist_log_address,
  input  logic [2:0]  mbist_log_background,
  input  logic [2:0]  mbist_log_element,
  input  logic        mbist_log_operation,
  input  logic [63:0] mbist_log_syndrome
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = {4'h1, 16'h1B0C, 11'h000, 1'b1};
  localparam int          STATUS_LENGTH   = 100;
  localparam int          CTRL_LENGTH     = 14;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t               state_q;
  tap_state_t               state_next;
  logic [3:0]               ir_shift_q;
  logic [3:0]               ir_q;
  logic [STATUS_LENGTH-1:0] dr_shift_q;
  logic [STATUS_LENGTH-1:0] dr_capture;
  logic [STATUS_LENGTH-1:0] dr_shifted;
  logic                     tdo_q;

  logic                     select_idcode;
  logic                     select_control;
  logic                     select_status;
  logic                     select_bypass;
  logic [CTRL_LENGTH-1:0]   control_word;
  logic [CTRL_LENGTH-1:0]   capture_low;
  logic [31:CTRL_LENGTH]    capture_middle;
  logic                     tdi_idcode;
  logic                     tdi_control;
  logic                     tdi_bypass;

  logic                     request_q;
  logic                     abort_bit_q;
  logic                     abort_bit_next;
  logic                     abort_q;
  logic [10:0]              select_q;
  logic                     quick_q;
  logic                     pending;

  logic                     acknowledge_sync;
  logic                     done_sync;
  logic                     busy_sync;
  logic                     aborted_sync;
  logic [10:0]              fail_sync;
  logic                     status_complete;
  logic [84:0]              log_word;
  logic [STATUS_LENGTH-1:0] status_word;

  // TAP controller
  always_comb begin
    state_next = TEST_LOGIC_RESET;
    if (jtag_tms) begin
      case (state_q)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   state_next = SELECT_IR_SCAN;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        UPDATE_IR:        state_next = SELECT_DR_SCAN;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        UPDATE_IR:        state_next = RUN_TEST_IDLE;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:         ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q <= ir_shift_q;
        default:          ir_q <= ir_q;
      endcase
    end
  end

  assign select_idcode  = (ir_q == IR_IDCODE);
  assign select_control = (ir_q == IR_MBIST_CTRL);
  assign select_status  = (ir_q == IR_MBIST_STATUS);
  assign select_bypass  = ~select_idcode & ~select_control & ~select_status;

  // Status from mbist
  sync_2ff #(
    .WIDTH (15)
  ) u_sync_status (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({mbist_fail, mbist_aborted, mbist_busy, mbist_done, mbist_acknowledge}),
    .q     ({fail_sync, aborted_sync, busy_sync, done_sync, acknowledge_sync})
  );

  // The log is held still by mbist while done is high, and done never rises
  // inside a start handshake, so it is loaded only under that condition.
  // Fields other than VALID are not cleared by mbist and show only with VALID.
  assign pending         = request_q | acknowledge_sync;
  assign status_complete = done_sync & ~pending;
  assign log_word        = {mbist_log_syndrome, mbist_log_operation, mbist_log_element, mbist_log_background,
                            mbist_log_address, mbist_log_macro, mbist_log_valid};
  assign status_word     = {log_word[84:1] & {84{status_complete & mbist_log_valid}}, log_word[0] & status_complete,
                            fail_sync, pending, aborted_sync, busy_sync, status_complete};

  // Data registers
  // One shift register serves every instruction. TDI enters at the length of
  // the selected register, and the bits above it are don't-care.
  assign control_word   = {select_q, quick_q, abort_bit_q, pending};
  assign capture_low    = select_idcode  ? IDCODE_VALUE[CTRL_LENGTH-1:0] :
                          select_control ? control_word :
                          select_status  ? status_word[CTRL_LENGTH-1:0] : '0;
  assign capture_middle = select_idcode  ? IDCODE_VALUE[31:CTRL_LENGTH] : status_word[31:CTRL_LENGTH];
  assign dr_capture     = {status_word[STATUS_LENGTH-1:32], capture_middle, capture_low};

  assign tdi_idcode     = select_idcode  ? jtag_tdi : dr_shift_q[32];
  assign tdi_control    = select_control ? jtag_tdi : dr_shift_q[CTRL_LENGTH];
  assign tdi_bypass     = select_bypass  ? jtag_tdi : dr_shift_q[1];
  assign dr_shifted     = {jtag_tdi, dr_shift_q[STATUS_LENGTH-1:33], tdi_idcode, dr_shift_q[31:CTRL_LENGTH+1],
                           tdi_control, dr_shift_q[CTRL_LENGTH-1:2], tdi_bypass};

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // MBIST control register
  // SELECT and QUICK change only with no request pending, because mbist
  // copies them without a synchronizer when it accepts the request.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      request_q   <= 1'b0;
      abort_bit_q <= 1'b0;
      select_q    <= '1;
      quick_q     <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      request_q   <= 1'b0;
      abort_bit_q <= 1'b0;
      select_q    <= '1;
      quick_q     <= 1'b0;
    end else begin
      if (state_q == UPDATE_DR && select_control) begin
        abort_bit_q <= dr_shift_q[1];
        if (!pending) begin
          request_q <= dr_shift_q[0];
          quick_q   <= dr_shift_q[2];
          select_q  <= dr_shift_q[CTRL_LENGTH-1:3];
        end
      end
      if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // Abort level, high in Test-Logic-Reset
  // It is registered from the next state and the ABORT bit being taken, so
  // that it changes on the same edge as the request and holds where TCK stops.
  assign abort_bit_next = (state_q == TEST_LOGIC_RESET)             ? 1'b0 :
                          (state_q == UPDATE_DR && select_control) ? dr_shift_q[1] : abort_bit_q;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      abort_q <= 1'b1;
    end else begin
      abort_q <= abort_bit_next | (state_next == TEST_LOGIC_RESET);
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end
  end

  assign jtag_tdo      = tdo_q;
  assign mbist_request = request_q;
  assign mbist_abort   = abort_q;
  assign mbist_select  = select_q;
  assign mbist_quick   = quick_q;

endmodule

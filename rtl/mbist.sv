// ============================================================================
// mbist.sv
// March C- controller with first-fail log for 11 macros
// ============================================================================

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // TAP requests, jtag_tck domain
  input  logic        mbist_request,
  input  logic        mbist_abort,
  input  logic [10:0] mbist_select,
  input  logic        mbist_quick,

  // Status towards the TAP
  output logic        mbist_acknowledge,
  output logic        mbist_done,
  output logic        mbist_busy,
  output logic        mbist_aborted,
  output logic [10:0] mbist_fail,
  output logic        mbist_log_valid,
  output logic [3:0]  mbist_log_macro,
  output logic [8:0]  mbist_log_address,
  output logic [2:0]  mbist_log_background,
  output logic [2:0]  mbist_log_element,
  output logic        mbist_log_operation,
  output logic [63:0] mbist_log_syndrome,

  output logic        func_hold,

  // ENV
  output logic        env_bist_en,
  output logic        env_bist_men,
  output logic        env_bist_wen,
  output logic [7:0]  env_bist_addr,
  output logic [63:0] env_bist_din,
  input  logic [63:0] env_dout,

  // DLY0
  output logic        dly0_bist_en,
  output logic        dly0_bist_men,
  output logic        dly0_bist_wen,
  output logic [8:0]  dly0_bist_addr,
  output logic [31:0] dly0_bist_din,
  input  logic [31:0] dly0_dout,

  // DLY1
  output logic        dly1_bist_en,
  output logic        dly1_bist_men,
  output logic        dly1_bist_wen,
  output logic [8:0]  dly1_bist_addr,
  output logic [31:0] dly1_bist_din,
  input  logic [31:0] dly1_dout,

  // FFT0
  output logic        fft0_bist_en,
  output logic        fft0_bist_men,
  output logic        fft0_bist_wen,
  output logic [8:0]  fft0_bist_addr,
  output logic [63:0] fft0_bist_din,
  input  logic [63:0] fft0_dout,

  // FFT1
  output logic        fft1_bist_en,
  output logic        fft1_bist_men,
  output logic        fft1_bist_wen,
  output logic [8:0]  fft1_bist_addr,
  output logic [63:0] fft1_bist_din,
  input  logic [63:0] fft1_dout,

  // FFT2
  output logic        fft2_bist_en,
  output logic        fft2_bist_men,
  output logic        fft2_bist_wen,
  output logic [8:0]  fft2_bist_addr,
  output logic [63:0] fft2_bist_din,
  input  logic [63:0] fft2_dout,

  // FFT3
  output logic        fft3_bist_en,
  output logic        fft3_bist_men,
  output logic        fft3_bist_wen,
  output logic [8:0]  fft3_bist_addr,
  output logic [63:0] fft3_bist_din,
  input  logic [63:0] fft3_dout,

  // EQ0
  output logic        eq0_bist_en,
  output logic        eq0_bist_men,
  output logic        eq0_bist_wen,
  output logic [8:0]  eq0_bist_addr,
  output logic [63:0] eq0_bist_din,
  input  logic [63:0] eq0_dout,

  // EQ1
  output logic        eq1_bist_en,
  output logic        eq1_bist_men,
  output logic        eq1_bist_wen,
  output logic [8:0]  eq1_bist_addr,
  output logic [63:0] eq1_bist_din,
  input  logic [63:0] eq1_dout,

  // EQ2
  output logic        eq2_bist_en,
  output logic        eq2_bist_men,
  output logic        eq2_bist_wen,
  output logic [8:0]  eq2_bist_addr,
  output logic [63:0] eq2_bist_din,
  input  logic [63:0] eq2_dout,

  // EQ3
  output logic        eq3_bist_en,
  output logic        eq3_bist_men,
  output logic        eq3_bist_wen,
  output logic [8:0]  eq3_bist_addr,
  output logic [63:0] eq3_bist_din,
  input  logic [63:0] eq3_dout
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [3:0] MACRO_END  = 4'd11;
  localparam int         TAG_WIDTH  = 21;
  localparam int         TAG_DEPTH  = 4;
  localparam logic [7:0] INDEX_BIT0 = 8'b1010_1010;
  localparam logic [7:0] INDEX_BIT1 = 8'b1100_1100;
  localparam logic [7:0] INDEX_BIT2 = 8'b1111_0000;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_GUARD,
    STATE_SEEK,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DISABLE,
    STATE_FINISH
  } state_t;

  state_t      state_q;
  logic [2:0]  wait_q;
  logic [3:0]  macro_q;
  logic [2:0]  background_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        second_q;
  logic [10:0] select_q;
  logic        quick_q;

  logic        request_sync;
  logic        abort_sync;
  logic [1:0]  ready_q;
  logic        armed_q;
  logic        acknowledge_q;
  logic        request_edge_q;
  logic        done_q;
  logic        busy_q;
  logic        aborted_q;
  logic        hold_q;
  logic        abort_previous_q;
  logic        active;
  logic        controller_clk;

  logic        enable_q;
  logic        issue_men_q;
  logic        issue_wen_q;
  logic [3:0]  issue_macro_q;
  logic [8:0]  issue_address_q;
  logic [2:0]  issue_background_q;
  logic [2:0]  issue_element_q;
  logic        issue_polarity_q;

  logic [TAG_DEPTH-1:0][TAG_WIDTH-1:0] tag_q;
  logic [TAG_WIDTH-1:0] tag_issue;
  logic        tag_read;
  logic [3:0]  tag_macro;
  logic [8:0]  tag_address;
  logic [2:0]  tag_background;
  logic [2:0]  tag_element;
  logic        tag_polarity;

  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic [63:0] read_data_d;
  logic [63:0] read_data_q;
  logic [7:0]  low;
  logic [7:0]  high;
  logic [63:0] expected;
  logic [63:0] syndrome;
  logic        failing;

  logic [10:0] fail_q;
  logic        log_valid_q;
  logic [3:0]  log_macro_q;
  logic [8:0]  log_address_q;
  logic [2:0]  log_background_q;
  logic [2:0]  log_element_q;
  logic        log_operation_q;
  logic [63:0] log_syndrome_q;

  logic        accept;
  logic        stop;
  logic [15:0] select_wide;
  logic        selected;
  logic [8:0]  last_address;
  logic [2:0]  last_background;
  logic        descending;
  logic        single;
  logic        read_polarity;
  logic        operation_write;
  logic        operation_polarity;
  logic        word_last;
  logic        address_end;
  logic        macro_last;

  logic [2:0]  stage_a_men;
  logic [3:0]  stage_b_men;
  logic [3:0]  stage_d_men;
  logic        stage_a_en;
  logic        stage_b_en;
  logic        stage_d_en;
  logic        stage_a_wen;
  logic        stage_b_wen;
  logic        stage_d_wen;
  logic [8:0]  stage_a_addr;
  logic [8:0]  stage_b_addr;
  logic [8:0]  stage_d_addr;
  logic [63:0] stage_a_din;
  logic [63:0] stage_b_din;
  logic [63:0] stage_d_din;

  // Requests from the TAP
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_control (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mbist_abort, mbist_request}),
    .q     ({abort_sync, request_sync})
  );

  // Start handshake
  // A request that is already high when the reset ends is acknowledged but
  // never started, so a reset in mid-run cannot restart March C-. The request
  // counts as low only once the synchronizer holds samples taken after reset.
  // The TAP changes request and abort on one jtag_tck edge, and their
  // synchronizer bits may resolve a cycle apart, so the abort is judged one
  // cycle after the request is first seen.
  assign accept = request_edge_q & request_sync & armed_q & ~abort_sync & (state_q == STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 2'b00;
      armed_q        <= 1'b0;
      acknowledge_q  <= 1'b0;
      request_edge_q <= 1'b0;
    end else begin
      ready_q        <= {ready_q[0], 1'b1};
      armed_q        <= armed_q | (ready_q[1] & ~request_sync);
      request_edge_q <= request_sync & ~acknowledge_q;
      if (request_sync & ~acknowledge_q) begin
        acknowledge_q <= 1'b1;
      end else if (~request_sync & acknowledge_q) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_previous_q <= 1'b0;
    end else begin
      abort_previous_q <= abort_sync;
    end
  end

  // Controller clock
  // acknowledge_q follows the synchronized request one cycle later, so a
  // difference marks a request edge, and a start can be accepted in the cycle
  // after a rising one. Out of a run and away from these cycles every gated
  // register holds its value.
  assign active = busy_q | (request_sync ^ acknowledge_q) | request_edge_q | (abort_sync ^ abort_previous_q);

  clk_gate u_controller_gate (
    .clk         (clk),
    .enable      (active || in_reset),
    .test_enable (test_enable),
    .gclk        (controller_clk)
  );

  // March C- step decode
  assign last_address       = (macro_q == 4'd0) ? 9'd255 : 9'd511;
  assign last_background    = quick_q ? 3'd0 : ((macro_q == 4'd1 || macro_q == 4'd2) ? 3'd5 : 3'd6);
  assign descending         = (element_q == 3'd3) || (element_q == 3'd4);
  assign single             = (element_q == 3'd0) || (element_q == 3'd5);
  assign read_polarity      = (element_q == 3'd2) || (element_q == 3'd4);
  assign operation_write    = (element_q == 3'd0) || second_q;
  assign operation_polarity = operation_write ? ((element_q != 3'd0) & ~read_polarity) : read_polarity;
  assign word_last          = single | second_q;
  assign address_end        = descending ? (address_q == 9'd0) : (address_q == last_address);
  assign macro_last         = word_last & address_end & (element_q == 3'd5) & (background_q == last_background);
  assign select_wide        = {5'd0, select_q};
  assign selected           = select_wide[macro_q];
  assign stop               = abort_sync & ((state_q == STATE_HOLD) || (state_q == STATE_GUARD) ||
                                            (state_q == STATE_SEEK) || (state_q == STATE_RUN));

  // Sequencer
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= STATE_IDLE;
      wait_q       <= '0;
      macro_q      <= '0;
      background_q <= '0;
      element_q    <= '0;
      address_q    <= '0;
      second_q     <= 1'b0;
      select_q     <= '0;
      quick_q      <= 1'b0;
      hold_q       <= 1'b0;
      enable_q     <= 1'b0;
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      aborted_q    <= 1'b0;
    end else if (accept) begin
      state_q   <= STATE_HOLD;
      wait_q    <= 3'd3;
      macro_q   <= '0;
      select_q  <= mbist_select;
      quick_q   <= mbist_quick;
      hold_q    <= 1'b1;
      busy_q    <= 1'b1;
      done_q    <= 1'b0;
      aborted_q <= 1'b0;
    end else if (stop) begin
      state_q   <= STATE_DRAIN;
      wait_q    <= 3'd5;
      aborted_q <= 1'b1;
    end else begin
      case (state_q)
        // A_BIST_EN switches the macro's clock multiplexer, so it rises only
        // after four cycles of func_hold and two idle cycles follow it.
        STATE_HOLD: begin
          if (wait_q == 3'd0) begin
            state_q  <= STATE_GUARD;
            wait_q   <= 3'd1;
            enable_q <= 1'b1;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        STATE_GUARD: begin
          if (wait_q == 3'd0) begin
            state_q <= STATE_SEEK;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        // One cycle per macro index, selected or not
        STATE_SEEK: begin
          if (macro_q == MACRO_END) begin
            state_q <= STATE_DRAIN;
            wait_q  <= 3'd5;
          end else if (selected) begin
            state_q      <= STATE_RUN;
            background_q <= '0;
            element_q    <= '0;
            address_q    <= '0;
            second_q     <= 1'b0;
          end else begin
            macro_q <= macro_q + 4'd1;
          end
        end

        STATE_RUN: begin
          if (!word_last) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!address_end) begin
              address_q <= descending ? (address_q - 9'd1) : (address_q + 9'd1);
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? last_address : 9'd0;
            end else begin
              element_q <= 3'd0;
              address_q <= 9'd0;
              background_q <= background_q + 3'd1;
            end
          end
          if (macro_last) begin
            state_q <= STATE_SEEK;
            macro_q <= macro_q + 4'd1;
          end
        end

        // The last read reaches the log before A_BIST_EN falls, and the
        // functional reset is released two cycles after it.
        STATE_DRAIN: begin
          if (wait_q == 3'd0) begin
            state_q  <= STATE_DISABLE;
            wait_q   <= 3'd1;
            enable_q <= 1'b0;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        STATE_DISABLE: begin
          if (wait_q == 3'd0) begin
            state_q <= STATE_FINISH;
            hold_q  <= 1'b0;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        // done waits for the start handshake to complete
        STATE_FINISH: begin
          if (!acknowledge_q) begin
            state_q <= STATE_IDLE;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Issue register
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_men_q        <= 1'b0;
      issue_macro_q      <= '0;
      issue_address_q    <= '0;
      issue_background_q <= '0;
      issue_element_q    <= '0;
      issue_polarity_q   <= 1'b0;
    end else begin
      issue_men_q        <= (state_q == STATE_RUN) & ~abort_sync;
      issue_macro_q      <= macro_q;
      issue_address_q    <= address_q;
      issue_background_q <= background_q;
      issue_element_q    <= element_q;
      issue_polarity_q   <= operation_polarity;
    end
  end

  // WEN stays on the free clock. It resets to 0 but rises in the first cycle
  // after reset, and it reaches A_BIST_WEN through the stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_wen_q <= 1'b0;
    end else begin
      issue_wen_q <= operation_write;
    end
  end

  // Channel stages
  mbist_stage #(
    .COUNT  (3),
    .FIRST  (0),
    .NARROW (3'b110)
  ) u_stage_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .active           (active),
    .issue_enable     (enable_q),
    .issue_men        (issue_men_q),
    .issue_wen        (issue_wen_q),
    .issue_macro      (issue_macro_q),
    .issue_address    (issue_address_q),
    .issue_background (issue_background_q),
    .issue_polarity   (issue_polarity_q),
    .bist_en          (stage_a_en),
    .bist_men         (stage_a_men),
    .bist_wen         (stage_a_wen),
    .bist_addr        (stage_a_addr),
    .bist_din         (stage_a_din),
    .dout             ({32'd0, dly1_dout, 32'd0, dly0_dout, env_dout}),
    .read_data        (read_data_a)
  );

  mbist_stage #(
    .COUNT  (4),
    .FIRST  (3),
    .NARROW (4'b0000)
  ) u_stage_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .active           (active),
    .issue_enable     (enable_q),
    .issue_men        (issue_men_q),
    .issue_wen        (issue_wen_q),
    .issue_macro      (issue_macro_q),
    .issue_address    (issue_address_q),
    .issue_background (issue_background_q),
    .issue_polarity   (issue_polarity_q),
    .bist_en          (stage_b_en),
    .bist_men         (stage_b_men),
    .bist_wen         (stage_b_wen),
    .bist_addr        (stage_b_addr),
    .bist_din         (stage_b_din),
    .dout             ({fft3_dout, fft2_dout, fft1_dout, fft0_dout}),
    .read_data        (read_data_b)
  );

  mbist_stage #(
    .COUNT  (4),
    .FIRST  (7),
    .NARROW (4'b0000)
  ) u_stage_d (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .active           (active),
    .issue_enable     (enable_q),
    .issue_men        (issue_men_q),
    .issue_wen        (issue_wen_q),
    .issue_macro      (issue_macro_q),
    .issue_address    (issue_address_q),
    .issue_background (issue_background_q),
    .issue_polarity   (issue_polarity_q),
    .bist_en          (stage_d_en),
    .bist_men         (stage_d_men),
    .bist_wen         (stage_d_wen),
    .bist_addr        (stage_d_addr),
    .bist_din         (stage_d_din),
    .dout             ({eq3_dout, eq2_dout, eq1_dout, eq0_dout}),
    .read_data        (read_data_d)
  );

  // Macro ports
  assign env_bist_en    = stage_a_en;
  assign env_bist_men   = stage_a_men[0];
  assign env_bist_wen   = stage_a_wen;
  assign env_bist_addr  = stage_a_addr[7:0];
  assign env_bist_din   = stage_a_din;

  assign dly0_bist_en   = stage_a_en;
  assign dly0_bist_men  = stage_a_men[1];
  assign dly0_bist_wen  = stage_a_wen;
  assign dly0_bist_addr = stage_a_addr;
  assign dly0_bist_din  = stage_a_din[31:0];

  assign dly1_bist_en   = stage_a_en;
  assign dly1_bist_men  = stage_a_men[2];
  assign dly1_bist_wen  = stage_a_wen;
  assign dly1_bist_addr = stage_a_addr;
  assign dly1_bist_din  = stage_a_din[31:0];

  assign fft0_bist_en   = stage_b_en;
  assign fft0_bist_men  = stage_b_men[0];
  assign fft0_bist_wen  = stage_b_wen;
  assign fft0_bist_addr = stage_b_addr;
  assign fft0_bist_din  = stage_b_din;

  assign fft1_bist_en   = stage_b_en;
  assign fft1_bist_men  = stage_b_men[1];
  assign fft1_bist_wen  = stage_b_wen;
  assign fft1_bist_addr = stage_b_addr;
  assign fft1_bist_din  = stage_b_din;

  assign fft2_bist_en   = stage_b_en;
  assign fft2_bist_men  = stage_b_men[2];
  assign fft2_bist_wen  = stage_b_wen;
  assign fft2_bist_addr = stage_b_addr;
  assign fft2_bist_din  = stage_b_din;

  assign fft3_bist_en   = stage_b_en;
  assign fft3_bist_men  = stage_b_men[3];
  assign fft3_bist_wen  = stage_b_wen;
  assign fft3_bist_addr = stage_b_addr;
  assign fft3_bist_din  = stage_b_din;

  assign eq0_bist_en    = stage_d_en;
  assign eq0_bist_men   = stage_d_men[0];
  assign eq0_bist_wen   = stage_d_wen;
  assign eq0_bist_addr  = stage_d_addr;
  assign eq0_bist_din   = stage_d_din;

  assign eq1_bist_en    = stage_d_en;
  assign eq1_bist_men   = stage_d_men[1];
  assign eq1_bist_wen   = stage_d_wen;
  assign eq1_bist_addr  = stage_d_addr;
  assign eq1_bist_din   = stage_d_din;

  assign eq2_bist_en    = stage_d_en;
  assign eq2_bist_men   = stage_d_men[2];
  assign eq2_bist_wen   = stage_d_wen;
  assign eq2_bist_addr  = stage_d_addr;
  assign eq2_bist_din   = stage_d_din;

  assign eq3_bist_en    = stage_d_en;
  assign eq3_bist_men   = stage_d_men[3];
  assign eq3_bist_wen   = stage_d_wen;
  assign eq3_bist_addr  = stage_d_addr;
  assign eq3_bist_din   = stage_d_din;

  // Read tags, four cycles to the read data register
  assign tag_issue = {issue_men_q & ~issue_wen_q, issue_macro_q, issue_address_q, issue_background_q, issue_element_q,
                      issue_polarity_q};

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[TAG_DEPTH-2:0], tag_issue};
    end
  end

  assign {tag_read, tag_macro, tag_address, tag_background, tag_element, tag_polarity} = tag_q[TAG_DEPTH-1];

  // Read data from the channels
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data_a | read_data_b | read_data_d;
    end
  end

  // Expected word, built as in mbist_stage
  assign low  = {8{tag_polarity}} ^ (({8{tag_background == 3'd1}} & INDEX_BIT0) |
                                     ({8{tag_background == 3'd2}} & INDEX_BIT1) |
                                     ({8{tag_background == 3'd3}} & INDEX_BIT2));
  assign high = ({8{tag_background == 3'd4}} & INDEX_BIT0) | ({8{tag_background == 3'd5}} & INDEX_BIT1) |
                ({8{tag_background == 3'd6}} & INDEX_BIT2);

  assign expected = {8{low}} ^ {{8{high[7]}}, {8{high[6]}}, {8{high[5]}}, {8{high[4]}},
                                {8{high[3]}}, {8{high[2]}}, {8{high[1]}}, {8{high[0]}}};

  // Compare, upper half unused on DLY0 and DLY1
  assign syndrome[31:0]  = read_data_q[31:0] ^ expected[31:0];
  assign syndrome[63:32] = (read_data_q[63:32] ^ expected[63:32]) & {32{(tag_macro != 4'd1) && (tag_macro != 4'd2)}};
  assign failing         = tag_read & (|syndrome);

  // Fail flags and first-fail log
  // Only VALID is cleared for a new run, the TAP shows the other fields
  // while VALID is set.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q      <= '0;
      log_valid_q <= 1'b0;
    end else if (accept) begin
      fail_q      <= '0;
      log_valid_q <= 1'b0;
    end else if (failing) begin
      for (int index = 0; index < 11; index++) begin
        if (tag_macro == 4'(index)) begin
          fail_q[index] <= 1'b1;
        end
      end
      log_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_macro_q      <= '0;
      log_address_q    <= '0;
      log_background_q <= '0;
      log_element_q    <= '0;
      log_operation_q  <= 1'b0;
      log_syndrome_q   <= '0;
    end else if (failing & ~log_valid_q) begin
      log_macro_q      <= tag_macro;
      log_address_q    <= tag_address;
      log_background_q <= tag_background;
      log_element_q    <= tag_element;
      log_operation_q  <= tag_polarity;
      log_syndrome_q   <= syndrome;
    end
  end

  // Outputs
  assign func_hold            = hold_q;
  assign mbist_acknowledge    = acknowledge_q;
  assign mbist_done           = done_q;
  assign mbist_busy           = busy_q;
  assign mbist_aborted        = aborted_q;
  assign mbist_fail           = fail_q;
  assign mbist_log_valid      = log_valid_q;
  assign mbist_log_macro      = log_macro_q;
  assign mbist_log_address    = log_address_q;
  assign mbist_log_background = log_background_q;
  assign mbist_log_element    = log_element_q;
  assign mbist_log_operation  = log_operation_q;
  assign mbist_log_syndrome   = log_syndrome_q;

endmodule

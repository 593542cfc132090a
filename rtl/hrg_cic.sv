// ============================================================================
// hrg_cic.sv
// Per-station 16:1 CIC decimator with state in DLY0/DLY1
// ============================================================================

module hrg_cic
  import crx_pkg::*;
#(
  parameter int ENV_TAPS = 49
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Job of age 4 at its R3 result
  input  logic               start,
  input  logic [2:0]         start_station,
  input  logic [6:0]         start_count,
  input  logic               start_wrapped,
  input  logic               start_enable,
  input  logic signed [18:0] cordic_x,
  input  logic signed [18:0] cordic_y,

  // State words: I in DLY0, Q in DLY1, same address
  output logic               state_men,
  output logic               state_wen,
  output logic [8:0]         state_addr,
  output logic [31:0]        state_din_i,
  output logic [31:0]        state_din_q,
  input  logic [29:0]        dly0_dout,
  input  logic [29:0]        dly1_dout,

  input  logic [71:0]        sym_pos,
  input  logic [7:0]         sym_load,

  output logic               dec_valid,
  output logic [2:0]         dec_station,
  output logic [15:0]        dec_i,
  output logic [15:0]        dec_q,
  output logic               dec_sym_load,
  output logic [8:0]         dec_sym_pos
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int DELAY = (ENV_TAPS - 1) / 2;
  localparam int LAST_STEP = 11;

  logic               run_now;
  logic               output_now;
  logic [3:0]         old_phase;

  logic               seq_active;
  logic [3:0]         seq_step;
  logic [2:0]         job_station;
  logic               job_output;
  logic               first_run;
  logic               first_output;
  logic               step_used;
  logic [2:0]         state_word;

  logic [29:0]        running_i;
  logic [29:0]        running_q;

  logic [3:0]         arrive_step;
  logic               arrive_valid;
  logic [3:0]         late_step;
  logic               late_valid;

  logic [29:0]        read_i;
  logic [29:0]        read_q;
  logic               add_valid;
  logic [3:0]         add_step;
  logic               combing;
  logic [29:0]        operand_i;
  logic [29:0]        operand_q;
  logic [29:0]        sum_i;
  logic [29:0]        sum_q;
  logic [29:0]        int1_i;
  logic [29:0]        int2_i;
  logic [29:0]        int3_i;
  logic [29:0]        int1_q;
  logic [29:0]        int2_q;
  logic [29:0]        int3_q;
  logic [21:0]        comb1_i;
  logic [21:0]        comb2_i;
  logic [21:0]        comb3_i;
  logic [21:0]        comb1_q;
  logic [21:0]        comb2_q;
  logic [21:0]        comb3_q;

  logic               scale_i;
  logic               scale_q;
  logic               scale_done;
  logic [2:0]         scale_station;
  logic signed [21:0] scale_in;
  logic [36:0]        scale_wide;
  logic [36:0]        sum_a;
  logic [36:0]        carry_a;
  logic [36:0]        sum_b;
  logic [36:0]        carry_b;
  logic [36:0]        sum_c;
  logic [36:0]        carry_c;
  logic [36:0]        sum_d;
  logic [36:0]        carry_d;
  logic [36:0]        sum_e;
  logic [36:0]        carry_e;
  // Bits below 19 are dropped by the scaling, only their carry is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        tree_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]         top_sum;
  logic [9:0]         top_carry;
  logic [7:0]         top_low;
  logic               low_carry;
  logic signed [17:0] scaled_top;
  logic [15:0]        scaled_sat;
  logic [15:0]        hold_i;
  logic [7:0]         sym_pending;

  logic               job_clk;
  logic               running_clk;
  logic               operand_clk;
  logic               int1_clk;
  logic               int2_clk;
  logic               int3_clk;
  logic               comb1_clk;
  logic               comb2_clk;
  logic               comb3_clk;
  logic               hold_clk;
  logic               dec_clk;

  function automatic logic signed [17:0] clamp18(input logic signed [18:0] value);
    if (value[18] == value[17]) begin
      return value[17:0];
    end
    return {value[18], {17{~value[18]}}};
  endfunction

  // Carry-save step: three words to a sum and a carry word
  function automatic logic [73:0] compress(input logic [36:0] first, input logic [36:0] second,
                                           input logic [36:0] third);
    logic [35:0] carry;
    carry = (first[35:0] & second[35:0]) | (first[35:0] & third[35:0]) | (second[35:0] & third[35:0]);
    return {first ^ second ^ third, carry, 1'b0};
  endfunction

  // Carry-select adder: the upper half is formed for both carries to keep one 15-bit chain per cycle
  function automatic logic [29:0] add_select(input logic [29:0] left, input logic [29:0] right, input logic carry);
    logic [15:0] low;
    logic [14:0] high_zero;
    logic [14:0] high_one;
    low = {1'b0, left[14:0]} + {1'b0, right[14:0]} + {15'd0, carry};
    high_zero = left[29:15] + right[29:15];
    high_one = left[29:15] + right[29:15] + 15'd1;
    return {low[15] ? high_one : high_zero, low[14:0]};
  endfunction

  // Job role: runs once sample n-D exists, outputs when n-D is 15 mod 16
  assign old_phase = start_count[3:0] - 4'(DELAY % 16);
  assign run_now = start && start_enable && (start_wrapped || start_count >= 7'(DELAY));
  assign output_now = run_now && old_phase == 4'd15;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_step <= 4'd0;
    end else if (run_now) begin
      seq_active <= 1'b1;
      seq_step <= 4'd0;
    end else if (seq_active) begin
      seq_active <= seq_step != 4'(LAST_STEP);
      seq_step <= seq_step + 4'd1;
    end
  end

  // Job registers
  clk_gate u_job_gate (
    .clk         (clk),
    .enable      (run_now || in_reset),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_station <= 3'd0;
      job_output <= 1'b0;
      first_run <= 1'b0;
      first_output <= 1'b0;
    end else begin
      job_station <= start_station;
      job_output <= output_now;
      first_run <= !start_wrapped && start_count == 7'(DELAY);
      first_output <= !start_wrapped && start_count == 7'(DELAY + 15);
    end
  end

  // Running value of the chain, starting from the R3 result
  clk_gate u_running_gate (
    .clk         (clk),
    .enable      (run_now || add_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_i <= 30'd0;
      running_q <= 30'd0;
    end else if (run_now) begin
      running_i <= 30'(clamp18(cordic_x));
      running_q <= 30'(clamp18(cordic_y));
    end else begin
      running_i <= (add_step == 4'd2) ? {8'd0, sum_i[29:8]} : sum_i;
      running_q <= (add_step == 4'd2) ? {8'd0, sum_q[29:8]} : sum_q;
    end
  end

  // State port, combs only on output jobs
  assign step_used = seq_active && (job_output || (seq_step != 4'd3 && seq_step != 4'd4 && seq_step != 4'd5
                                                   && seq_step != 4'd9 && seq_step != 4'd10 && seq_step != 4'd11));
  assign state_men = step_used;
  assign state_wen = seq_step >= 4'd6;
  // Steps 0 to 5 read i1 i2 i3 d1 d2 d3, steps 6 to 11 write them back
  assign state_word = (seq_step >= 4'd6) ? 3'(seq_step - 4'd6) : seq_step[2:0];
  assign state_addr = {job_station, 6'(DELAY_RING) + {3'd0, state_word}};

  always_comb begin
    case (seq_step)
      4'd6: begin
        state_din_i = {2'd0, int1_i};
        state_din_q = {2'd0, int1_q};
      end
      4'd7: begin
        state_din_i = {2'd0, int2_i};
        state_din_q = {2'd0, int2_q};
      end
      4'd8: begin
        state_din_i = {2'd0, int3_i};
        state_din_q = {2'd0, int3_q};
      end
      4'd9: begin
        state_din_i = {10'd0, int3_i[29:8]};
        state_din_q = {10'd0, int3_q[29:8]};
      end
      4'd10: begin
        state_din_i = {10'd0, comb1_i};
        state_din_q = {10'd0, comb1_q};
      end
      default: begin
        state_din_i = {10'd0, comb2_i};
        state_din_q = {10'd0, comb2_q};
      end
    endcase
  end

  // Read data arrives two cycles after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_step <= 4'd0;
      arrive_valid <= 1'b0;
      arrive_step <= 4'd0;
      add_valid <= 1'b0;
      add_step <= 4'd0;
      combing <= 1'b0;
    end else begin
      late_valid <= seq_active && (seq_step <= 4'd2 || (job_output && seq_step <= 4'd5));
      late_step <= seq_step;
      arrive_valid <= late_valid;
      arrive_step <= late_step;
      add_valid <= arrive_valid;
      add_step <= arrive_step;
      combing <= arrive_step >= 4'd3;
    end
  end

  // State words written before this station's first use read as zero
  always_comb begin
    if (arrive_step <= 4'd2) begin
      read_i = first_run ? 30'd0 : dly0_dout[29:0];
      read_q = first_run ? 30'd0 : dly1_dout[29:0];
    end else begin
      read_i = first_output ? 30'd0 : {8'd0, dly0_dout[21:0]};
      read_q = first_output ? 30'd0 : {8'd0, dly1_dout[21:0]};
    end
  end

  // Read word registered, inverted for the combs
  clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= read_i ^ {30{arrive_step >= 4'd3}};
    operand_q <= read_q ^ {30{arrive_step >= 4'd3}};
  end

  // Integrators, then combs on the top 22 bits, through one adder per channel
  assign sum_i = add_select(running_i, operand_i, combing);
  assign sum_q = add_select(running_q, operand_q, combing);

  // Integrator words
  clk_gate u_int1_gate (
    .clk         (clk),
    .enable      (add_valid && add_step == 4'd0),
    .test_enable (test_enable),
    .gclk        (int1_clk)
  );

  clk_gate u_int2_gate (
    .clk         (clk),
    .enable      (add_valid && add_step == 4'd1),
    .test_enable (test_enable),
    .gclk        (int2_clk)
  );

  clk_gate u_int3_gate (
    .clk         (clk),
    .enable      (add_valid && add_step == 4'd2),
    .test_enable (test_enable),
    .gclk        (int3_clk)
  );

  always_ff @(posedge int1_clk) begin
    int1_i <= sum_i;
    int1_q <= sum_q;
  end

  always_ff @(posedge int2_clk) begin
    int2_i <= sum_i;
    int2_q <= sum_q;
  end

  always_ff @(posedge int3_clk) begin
    int3_i <= sum_i;
    int3_q <= sum_q;
  end

  // Comb words
  clk_gate u_comb1_gate (
    .clk         (clk),
    .enable      (add_valid && add_step == 4'd3),
    .test_enable (test_enable),
    .gclk        (comb1_clk)
  );

  clk_gate u_comb2_gate (
    .clk         (clk),
    .enable      (add_valid && add_step == 4'd4),
    .test_enable (test_enable),
    .gclk        (comb2_clk)
  );

  clk_gate u_comb3_gate (
    .clk         (clk),
    .enable      (add_valid && add_step > 4'd4),
    .test_enable (test_enable),
    .gclk        (comb3_clk)
  );

  always_ff @(posedge comb1_clk) begin
    comb1_i <= sum_i[21:0];
    comb1_q <= sum_q[21:0];
  end

  always_ff @(posedge comb2_clk) begin
    comb2_i <= sum_i[21:0];
    comb2_q <= sum_q[21:0];
  end

  always_ff @(posedge comb3_clk) begin
    comb3_i <= sum_i[21:0];
    comb3_q <= sum_q[21:0];
  end

  // R3 gain correction, I then Q through one multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_i <= 1'b0;
      scale_q <= 1'b0;
      scale_done <= 1'b0;
      scale_station <= 3'd0;
    end else begin
      scale_i <= add_valid && add_step == 4'd5 && job_output;
      scale_q <= scale_i;
      scale_done <= scale_q;
      if (scale_i) begin
        scale_station <= job_station;
      end
    end
  end

  // I result held for the Q cycle
  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (scale_q || in_reset),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= 16'd0;
    end else begin
      hold_i <= scaled_sat;
    end
  end

  assign scale_in = scale_i ? comb3_i : comb3_q;

  // 19,898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1, with the rounding bias 2^18.
  // The six terms are reduced to two words, whose low 27 bits are added at once
  // and whose top 10 bits are added in the next cycle with that carry. A
  // subtracted term enters inverted, its +1 going into the constant.
  assign scale_wide = 37'(scale_in);
  assign {sum_a, carry_a} = compress(scale_wide << 14, scale_wide << 12, ~(scale_wide << 9));
  assign {sum_b, carry_b} = compress(scale_wide << 1, ~(scale_wide << 6), ~(scale_wide << 3));
  assign {sum_c, carry_c} = compress(sum_a, carry_a, sum_b);
  assign {sum_d, carry_d} = compress(sum_c, carry_c, carry_b);
  assign {sum_e, carry_e} = compress(sum_d, carry_d, 37'd262147);
  assign tree_low = {1'b0, sum_e[26:0]} + {1'b0, carry_e[26:0]};

  always_ff @(posedge clk) begin
    top_sum <= sum_e[36:27];
    top_carry <= carry_e[36:27];
    top_low <= tree_low[26:19];
    low_carry <= tree_low[27];
  end

  assign scaled_top = {top_sum + top_carry + {9'd0, low_carry}, top_low};

  always_comb begin
    if (scaled_top[17:15] == {3{scaled_top[17]}}) begin
      scaled_sat = scaled_top[15:0];
    end else begin
      scaled_sat = {scaled_top[17], {15{~scaled_top[17]}}};
    end
  end

  // Decimated output with a pending SYM_POS preset
  clk_gate u_dec_gate (
    .clk         (clk),
    .enable      (scale_done || in_reset),
    .test_enable (test_enable),
    .gclk        (dec_clk)
  );

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_station <= 3'd0;
      dec_i <= 16'd0;
      dec_q <= 16'd0;
      dec_sym_load <= 1'b0;
      dec_sym_pos <= 9'd0;
    end else begin
      dec_station <= scale_station;
      dec_i <= hold_i;
      dec_q <= scaled_sat;
      dec_sym_load <= sym_pending[scale_station] | sym_load[scale_station];
      dec_sym_pos <= sym_pos[9*scale_station +: 9];
    end
  end

  // Output strobe and pending presets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      sym_pending <= 8'd0;
    end else begin
      dec_valid <= scale_done;
      for (int s = 0; s < 8; s++) begin
        if (scale_done && scale_station == 3'(s)) begin
          sym_pending[s] <= 1'b0;
        end else if (sym_load[s]) begin
          sym_pending[s] <= 1'b1;
        end
      end
    end
  end

endmodule

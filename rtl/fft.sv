// ============================================================================
// fft.sv
// In-place 256-point radix-2 FFT shared by the stations
// ============================================================================

module fft
  import fft_twiddle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        be_busy,
  input  logic        test_enable,

  input  logic        job_valid,
  input  logic [3:0]  job_fft_shift,
  input  logic        job_done,

  input  logic        buffer_stall,
  input  logic [63:0] buffer_rdata,
  output logic        transform_request,
  output logic        transform_write,
  output logic [6:0]  transform_address,
  output logic [63:0] transform_wdata,

  output logic        eq_start,

  input  logic [15:0] demap_multiplicand,
  input  logic [15:0] demap_multiplier,
  output logic [31:0] product
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  stage;
  logic [6:0]  pair;
  logic [4:0]  step;
  logic        last_stage;
  logic        last_pair;
  logic        accepted;

  assign last_stage = (stage == 3'd7);
  assign last_pair = last_stage ? (pair == 7'd127) : (pair == 7'd63);
  assign accepted = transform_request && !buffer_stall;

  // ==========================================================================
  // Word addresses and twiddle exponent
  // ==========================================================================

  logic [6:0] lower_word;
  logic [6:0] upper_word;
  logic [6:0] exponent;

  // stage t pairs word w (bit t clear) with w + 2^t
  always_comb begin
    lower_word = pair;
    upper_word = pair;
    exponent = pair;
    if (!last_stage) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (bit_index < int'(stage)) begin
          lower_word[bit_index] = pair[bit_index];
        end else if (bit_index == int'(stage)) begin
          lower_word[bit_index] = 1'b0;
        end else begin
          lower_word[bit_index] = pair[bit_index - 1];
        end
      end
      upper_word = lower_word | (7'd1 << stage);
      exponent = '0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (bit_index < int'(stage)) begin
          exponent[bit_index + 7 - int'(stage)] = pair[bit_index];
        end
      end
    end
  end

  // W^e from the quarter cosine wave, one lookup in step 2 and one in step 3.
  // The indices are registered every cycle and settle in step 1 of a pair.
  logic        second_quarter;
  logic [6:0]  cosine_index;
  logic [6:0]  sine_index;
  logic [15:0] table_value;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_quarter <= 1'b0;
      cosine_index   <= '0;
      sine_index     <= '0;
    end else begin
      second_quarter <= (exponent > 7'd64);
      if (exponent > 7'd64) begin
        cosine_index <= 7'd0 - exponent;
        sine_index   <= exponent - 7'd64;
      end else begin
        cosine_index <= exponent;
        sine_index   <= 7'd64 - exponent;
      end
    end
  end

  assign table_value = {1'b0, quarter_cosine((step == 5'd2) ? cosine_index : sine_index)};

  logic twiddle_re_clk;
  logic twiddle_im_clk;

  clk_gate u_twiddle_re_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((step == 5'd2) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (twiddle_re_clk)
  );

  clk_gate u_twiddle_im_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((step == 5'd3) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (twiddle_im_clk)
  );

  always_ff @(posedge twiddle_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= '0;
    end else begin
      twiddle_re <= second_quarter ? (16'd0 - table_value) : table_value;
    end
  end

  always_ff @(posedge twiddle_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_im <= '0;
    end else begin
      twiddle_im <= 16'd0 - table_value;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      stage    <= '0;
      step     <= '0;
      eq_start <= 1'b0;
    end else begin
      eq_start <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= RUN;
            stage <= '0;
            step  <= '0;
          end
        end

        RUN: begin
          case (step)
            5'd0: begin
              if (accepted) begin
                step <= last_stage ? 5'd2 : 5'd1;
              end
            end
            5'd1: begin
              if (accepted) begin
                step <= 5'd2;
              end
            end
            5'd13: begin
              step <= last_stage ? 5'd18 : 5'd14;
            end
            5'd18, 5'd19: begin
              if (accepted && (last_stage || (step == 5'd19))) begin
                step <= '0;
                if (last_pair) begin
                  stage <= stage + 3'd1;
                  if (last_stage) begin
                    state    <= FINISH;
                    eq_start <= 1'b1;
                  end
                end
              end else if (accepted) begin
                step <= 5'd19;
              end
            end
            default: begin
              step <= step + 5'd1;
            end
          endcase
        end

        default: begin
          if (job_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Pair count, on the start of a job and the last write of a pair
  logic pair_load;
  logic pair_clk;

  assign pair_load = ((state == IDLE) && job_valid) ||
                     (accepted && ((step == 5'd19) || ((step == 5'd18) && last_stage)));

  clk_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (be_busy & (pair_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else if ((state == IDLE) || last_pair) begin
      pair <= '0;
    end else begin
      pair <= pair + 7'd1;
    end
  end

  // ==========================================================================
  // Buffer requests
  // ==========================================================================

  // Each 16-bit field runs on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] lower_operand;
  logic [63:0] upper_operand;
  /* verilator lint_on MULTIDRIVEN */

  assign transform_request = (state == RUN) &&
                             ((step == 5'd0) || (step == 5'd1) || (step == 5'd18) || (step == 5'd19));
  assign transform_write = (step >= 5'd18);
  assign transform_address = ((step == 5'd1) || (step == 5'd19)) ? upper_word : lower_word;
  assign transform_wdata = (step == 5'd19) ? upper_operand : lower_operand;

  // A read returns three cycles after its request is taken. The capture
  // enables below form the third stage of this delay.
  logic [1:0] return_valid;
  logic [1:0] return_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_upper <= '0;
    end else begin
      return_valid <= {return_valid[0], accepted && !transform_write};
      return_upper <= {return_upper[0], step == 5'd1};
    end
  end

  // ==========================================================================
  // Multiplier, registered operands, product three cycles after issue
  // ==========================================================================

  // The demapper uses the multiplier while the transform is not running,
  // because the two phases of a job never overlap.
  logic [2:0]         issue;
  logic               issue_high_half;
  logic [31:0]        b_point;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_y;

  assign issue = 3'(step - 5'd5);
  assign issue_high_half = issue[2];

  always_comb begin
    if (last_stage) begin
      b_point = lower_operand[63:32];
    end else if (issue_high_half) begin
      b_point = upper_operand[63:32];
    end else begin
      b_point = upper_operand[31:0];
    end
  end

  // br wr, bi wi, br wi, bi wr
  always_comb begin
    case (issue[1:0])
      2'd0: begin
        multiplicand = b_point[31:16];
        multiplier   = twiddle_re;
      end
      2'd1: begin
        multiplicand = b_point[15:0];
        multiplier   = twiddle_im;
      end
      2'd2: begin
        multiplicand = b_point[31:16];
        multiplier   = twiddle_im;
      end
      default: begin
        multiplicand = b_point[15:0];
        multiplier   = twiddle_re;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= '0;
      operand_y <= '0;
    end else if (state == RUN) begin
      operand_x <= multiplicand;
      operand_y <= multiplier;
    end else begin
      operand_x <= demap_multiplicand;
      operand_y <= demap_multiplier;
    end
  end

  fft_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (operand_x),
    .multiplier   (operand_y),
    .product      (product)
  );

  // ==========================================================================
  // Twiddle product sums
  // ==========================================================================

  logic signed [31:0] accumulator;
  logic signed [31:0] twiddled;
  logic               accumulate_step;
  logic               sum_step;
  logic               subtract_step;

  // Steps 2 to 17 advance every cycle, so each flag is decoded one step early.
  // accumulate in 8, 10, 12, 14, sum in 9, 11, 13, 15 (subtract in 9, 13)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_step <= 1'b0;
      sum_step        <= 1'b0;
      subtract_step   <= 1'b0;
    end else begin
      accumulate_step <= (step == 5'd7) || (step == 5'd9) || (step == 5'd11) || (step == 5'd13);
      sum_step        <= (step == 5'd8) || (step == 5'd10) || ((step == 5'd12) && !last_stage) ||
                         (step == 5'd14);
      subtract_step   <= (step == 5'd8) || (step == 5'd12);
    end
  end

  logic accumulator_clk;
  logic twiddled_clk;

  clk_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (be_busy & (accumulate_step | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (accumulator_clk)
  );

  clk_gate u_twiddled_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((sum_step & ~accumulate_step) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (twiddled_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= $signed(product);
    end
  end

  always_ff @(posedge twiddled_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddled <= '0;
    end else if (subtract_step) begin
      twiddled <= accumulator - $signed(product);
    end else begin
      twiddled <= accumulator + $signed(product);
    end
  end

  // ==========================================================================
  // Butterfly, one part per step: a term and sum in 9, 11, 13, 15, sums in
  // 10, 12, 14, 16, limit and store in 11, 13, 15, 17
  // ==========================================================================

  logic               halve;
  logic               term_high_half;
  logic               term_imaginary;
  logic [5:0]         term_field;
  logic [1:0]         term_index;
  logic signed [15:0] a_part;
  logic signed [32:0] a_term;
  logic               sums_step;
  logic [3:0]         upper_to_lower_next;
  logic [3:0]         lower_to_upper_next;
  logic [3:0]         lower_to_lower_next;
  logic [3:0]         upper_to_lower;
  logic [3:0]         lower_to_upper;
  logic [3:0]         lower_to_lower;
  logic signed [32:0] upper_sum;
  logic signed [32:0] lower_sum;
  logic signed [18:0] upper_shifted;
  logic signed [18:0] lower_shifted;
  logic signed [18:0] upper_scaled;
  logic signed [18:0] lower_scaled;
  logic signed [15:0] upper_result;
  logic signed [15:0] lower_result;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    logic signed [15:0] limited;
    if (value > 19'sd32767) begin
      limited = 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = value[15:0];
    end
    return limited;
  endfunction

  assign halve = ({1'b0, stage} < job_fft_shift);

  // a x 2^14 plus the rounding half
  assign term_high_half = step[2];
  assign term_imaginary = step[1];
  assign term_field = {term_high_half, !term_imaginary, 4'd0};
  assign term_index = term_field[5:4];
  assign a_part = lower_operand[term_field +: 16];

  logic a_term_clk;

  clk_gate u_a_term_gate (
    .clk         (core_clk),
    .enable      (be_busy & (sum_step | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (a_term_clk)
  );

  always_ff @(posedge a_term_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_term <= '0;
    end else if (halve) begin
      a_term <= (33'(a_part) + 33'sd1) <<< 14;
    end else begin
      a_term <= (33'(a_part) <<< 14) + 33'sd8192;
    end
  end

  assign upper_sum = a_term + 33'(twiddled);
  assign lower_sum = a_term - 33'(twiddled);
  // |sum| stays below 2^31, so 19 bits hold the shifted sum exactly
  assign upper_shifted = 19'(halve ? (upper_sum >>> 15) : (upper_sum >>> 14));
  assign lower_shifted = 19'(halve ? (lower_sum >>> 15) : (lower_sum >>> 14));

  // Field enables, one flop per 16-bit field to keep each fanout small. In
  // stage 7 the lower output goes to the high half of the same word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_step           <= 1'b0;
      upper_to_lower_next <= '0;
      lower_to_upper_next <= '0;
      lower_to_lower_next <= '0;
      upper_to_lower      <= '0;
      lower_to_upper      <= '0;
      lower_to_lower      <= '0;
    end else begin
      sums_step <= sum_step;
      for (int field = 0; field < 4; field++) begin
        upper_to_lower_next[field] <= sum_step && (int'(term_index) == field);
        lower_to_upper_next[field] <= sum_step && !last_stage && (int'(term_index) == field);
        lower_to_lower_next[field] <= sum_step && last_stage && (int'(term_index) + 2 == field);
      end
      upper_to_lower <= upper_to_lower_next;
      lower_to_upper <= lower_to_upper_next;
      lower_to_lower <= lower_to_lower_next;
    end
  end

  logic scaled_clk;

  clk_gate u_scaled_gate (
    .clk         (core_clk),
    .enable      (be_busy & (sums_step | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_scaled <= '0;
      lower_scaled <= '0;
    end else begin
      upper_scaled <= upper_shifted;
      lower_scaled <= lower_shifted;
    end
  end

  assign upper_result = saturate(upper_scaled);
  assign lower_result = saturate(lower_scaled);

  // ==========================================================================
  // Operand words, updated in place
  // ==========================================================================

  // capture enables, one flop per field
  logic [3:0] capture_lower;
  logic [3:0] capture_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lower <= '0;
      capture_upper <= '0;
    end else begin
      capture_lower <= {4{return_valid[1] && !return_upper[1]}};
      capture_upper <= {4{return_valid[1] && return_upper[1]}};
    end
  end

  // One gate per 16-bit field
  logic [3:0] lower_operand_clk;
  logic [3:0] upper_operand_clk;

  for (genvar field = 0; field < 4; field++) begin : g_operand_field
    clk_gate u_lower_operand_gate (
      .clk         (core_clk),
      .enable      (be_busy & (capture_lower[field] | upper_to_lower[field] | lower_to_lower[field] | ~rst_n)),
      .test_enable (test_enable),
      .gclk        (lower_operand_clk[field])
    );

    clk_gate u_upper_operand_gate (
      .clk         (core_clk),
      .enable      (be_busy & (capture_upper[field] | lower_to_upper[field] | ~rst_n)),
      .test_enable (test_enable),
      .gclk        (upper_operand_clk[field])
    );

    always_ff @(posedge lower_operand_clk[field] or negedge rst_n) begin
      if (!rst_n) begin
        lower_operand[16 * field +: 16] <= '0;
      end else if (capture_lower[field]) begin
        lower_operand[16 * field +: 16] <= buffer_rdata[16 * field +: 16];
      end else if (upper_to_lower[field]) begin
        lower_operand[16 * field +: 16] <= upper_result;
      end else begin
        lower_operand[16 * field +: 16] <= lower_result;
      end
    end

    always_ff @(posedge upper_operand_clk[field] or negedge rst_n) begin
      if (!rst_n) begin
        upper_operand[16 * field +: 16] <= '0;
      end else if (capture_upper[field]) begin
        upper_operand[16 * field +: 16] <= buffer_rdata[16 * field +: 16];
      end else begin
        upper_operand[16 * field +: 16] <= lower_result;
      end
    end
  end

endmodule

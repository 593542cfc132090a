// ============================================================================
// fft.sv
// In-place 256-point radix-2 FFT shared by the stations
// ============================================================================

module fft
  import fft_twiddle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [3:0]  job_fft_shift,
  input  logic        job_done,

  input  logic        buffer_stall,
  input  logic [63:0] buffer_rdata,
  output logic        transform_request,
  output logic        transform_write,
  output logic [6:0]  transform_address,
  output logic [63:0] transform_wdata,

  output logic        eq_start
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

  // W^e from the quarter cosine wave
  logic        second_quarter;
  logic [6:0]  cosine_index;
  logic [6:0]  sine_index;
  logic [15:0] cosine_value;
  logic [15:0] sine_value;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  assign second_quarter = (exponent > 7'd64);
  assign cosine_index = second_quarter ? (7'd0 - exponent) : exponent;
  assign sine_index = second_quarter ? (exponent - 7'd64) : (7'd64 - exponent);
  assign cosine_value = {1'b0, quarter_cosine(cosine_index)};
  assign sine_value = {1'b0, quarter_cosine(sine_index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= '0;
      twiddle_im <= '0;
    end else begin
      twiddle_re <= second_quarter ? (16'd0 - cosine_value) : cosine_value;
      twiddle_im <= 16'd0 - sine_value;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      stage    <= '0;
      pair     <= '0;
      step     <= '0;
      eq_start <= 1'b0;
    end else begin
      eq_start <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= RUN;
            stage <= '0;
            pair  <= '0;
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
            5'd11: begin
              step <= last_stage ? 5'd16 : 5'd12;
            end
            5'd16, 5'd17: begin
              if (accepted && (last_stage || (step == 5'd17))) begin
                step <= '0;
                pair <= pair + 7'd1;
                if (last_pair) begin
                  pair  <= '0;
                  stage <= stage + 3'd1;
                  if (last_stage) begin
                    state    <= FINISH;
                    eq_start <= 1'b1;
                  end
                end
              end else if (accepted) begin
                step <= 5'd17;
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

  // ==========================================================================
  // Buffer requests
  // ==========================================================================

  logic [63:0] lower_operand;
  logic [63:0] upper_operand;

  assign transform_request = (state == RUN) &&
                             ((step == 5'd0) || (step == 5'd1) || (step == 5'd16) || (step == 5'd17));
  assign transform_write = step[4];
  assign transform_address = ((step == 5'd1) || (step == 5'd17)) ? upper_word : lower_word;
  assign transform_wdata = (step == 5'd17) ? upper_operand : lower_operand;

  // read returns three cycles after its request is taken
  logic [2:0] return_valid;
  logic [2:0] return_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_upper <= '0;
    end else begin
      return_valid <= {return_valid[1:0], accepted && !transform_write};
      return_upper <= {return_upper[1:0], step == 5'd1};
    end
  end

  // ==========================================================================
  // Multiplier, two stages
  // ==========================================================================

  logic [2:0]         issue;
  logic               issue_high_half;
  logic [31:0]        b_point;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product;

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
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= multiplicand * $signed({1'b0, multiplier[7:0]});
      partial_high <= multiplicand * $signed(multiplier[15:8]);
      product      <= 32'(partial_low) + (32'(partial_high) <<< 8);
    end
  end

  // ==========================================================================
  // Twiddle product sums
  // ==========================================================================

  logic signed [31:0] accumulator;
  logic signed [31:0] twiddled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      twiddled    <= '0;
    end else begin
      case (step)
        5'd7, 5'd9, 5'd11, 5'd13: begin
          accumulator <= product;
        end
        5'd8, 5'd12: begin
          twiddled <= accumulator - product;
        end
        5'd10, 5'd14: begin
          twiddled <= accumulator + product;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Butterfly, one part per cycle
  // ==========================================================================

  logic               butterfly;
  logic               butterfly_high_half;
  logic               butterfly_imaginary;
  logic               halve;
  logic [5:0]         field_low;
  logic signed [15:0] a_part;
  logic signed [32:0] a_scaled;
  logic signed [32:0] rounding;
  logic signed [32:0] upper_sum;
  logic signed [32:0] lower_sum;
  logic signed [32:0] upper_shifted;
  logic signed [32:0] lower_shifted;
  logic signed [15:0] upper_result;
  logic signed [15:0] lower_result;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value);
    logic signed [15:0] limited;
    if (value > 33'sd32767) begin
      limited = 16'sh7FFF;
    end else if (value < -33'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = value[15:0];
    end
    return limited;
  endfunction

  // steps 9, 11, 13, 15: low re, low im, high re, high im
  assign butterfly = (step == 5'd9) || (step == 5'd11) || (step == 5'd13) || (step == 5'd15);
  assign butterfly_high_half = step[2];
  assign butterfly_imaginary = step[1];
  assign halve = ({1'b0, stage} < job_fft_shift);
  assign field_low = {butterfly_high_half, !butterfly_imaginary, 4'd0};
  assign a_part = lower_operand[field_low +: 16];
  assign a_scaled = 33'(a_part) <<< 14;
  assign rounding = halve ? 33'sd16384 : 33'sd8192;
  assign upper_sum = a_scaled + 33'(twiddled) + rounding;
  assign lower_sum = a_scaled - 33'(twiddled) + rounding;
  assign upper_shifted = halve ? (upper_sum >>> 15) : (upper_sum >>> 14);
  assign lower_shifted = halve ? (lower_sum >>> 15) : (lower_sum >>> 14);
  assign upper_result = saturate(upper_shifted);
  assign lower_result = saturate(lower_shifted);

  // ==========================================================================
  // Operand words, updated in place
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_operand <= '0;
      upper_operand <= '0;
    end else if (return_valid[2]) begin
      if (return_upper[2]) begin
        upper_operand <= buffer_rdata;
      end else begin
        lower_operand <= buffer_rdata;
      end
    end else if (butterfly) begin
      lower_operand[field_low +: 16] <= upper_result;
      if (last_stage) begin
        lower_operand[field_low + 6'd32 +: 16] <= lower_result;
      end else begin
        upper_operand[field_low +: 16] <= lower_result;
      end
    end
  end

endmodule

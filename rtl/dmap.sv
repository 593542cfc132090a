// ============================================================================
// dmap.sv
// CSI-weighted 4-bit soft bits and the soft-bit stream
// ============================================================================

module dmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        be_busy,
  input  logic        test_enable,

  input  logic        carrier_valid,
  output logic        carrier_ready,
  input  logic [31:0] carrier_y,
  input  logic [31:0] carrier_h,
  input  logic [6:0]  carrier_weight,
  input  logic        carrier_first,
  input  logic        carrier_last,

  input  logic [2:0]  job_station,
  input  logic [7:0]  job_symbol,
  input  logic [3:0]  job_gain,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sb_first,
  output logic        sb_last,
  output logic [2:0]  sb_station,
  output logic [7:0]  sb_symbol,
  output logic [3:0]  sb_nibble,
  output logic        job_done,

  output logic [15:0] demap_multiplicand,
  output logic [15:0] demap_multiplier,
  input  logic [31:0] product
);

  // ==========================================================================
  // Carrier in hand
  // ==========================================================================

  logic               busy;
  logic [3:0]         step;
  logic [2:0]         fifo_count;
  logic               accept;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic [6:0]         weight;
  logic               first;
  logic               last;

  // room for both nibbles of the carrier when it is done
  assign carrier_ready = !busy && (fifo_count <= 3'd2);
  assign accept = carrier_valid && carrier_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (busy && (step == 4'd11)) begin
      busy <= 1'b0;
    end
  end

  logic step_clk;
  logic carrier_clk;

  clk_gate u_step_gate (
    .clk         (core_clk),
    .enable      (be_busy & (accept | busy | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (accept) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  clk_gate u_carrier_gate (
    .clk         (core_clk),
    .enable      (be_busy & (accept | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re   <= '0;
      y_im   <= '0;
      h_re   <= '0;
      h_im   <= '0;
      weight <= '0;
      first  <= 1'b0;
      last   <= 1'b0;
    end else begin
      y_re   <= carrier_y[31:16];
      y_im   <= carrier_y[15:0];
      h_re   <= carrier_h[31:16];
      h_im   <= carrier_h[15:0];
      weight <= carrier_weight;
      first  <= carrier_first;
      last   <= carrier_last;
    end
  end

  // ==========================================================================
  // Products on the shared multiplier, three cycles from issue
  // ==========================================================================

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] scale;

  // 256 x 2^(-r/4) for the quarter-octave part of the weight
  always_comb begin
    case (weight[1:0])
      2'd0: scale = 16'sd256;
      2'd1: scale = 16'sd215;
      2'd2: scale = 16'sd181;
      default: scale = 16'sd152;
    endcase
  end

  // Y.re H.re, Y.im H.im, Y.im H.re, Y.re H.im, then X.re c and X.im c
  always_comb begin
    case (step)
      4'd0: begin
        demap_multiplicand = y_re;
        demap_multiplier   = h_re;
      end
      4'd1: begin
        demap_multiplicand = y_im;
        demap_multiplier   = h_im;
      end
      4'd2: begin
        demap_multiplicand = y_im;
        demap_multiplier   = h_re;
      end
      4'd3: begin
        demap_multiplicand = y_re;
        demap_multiplier   = h_im;
      end
      4'd6: begin
        demap_multiplicand = x_re;
        demap_multiplier   = scale;
      end
      default: begin
        demap_multiplicand = x_im;
        demap_multiplier   = scale;
      end
    endcase
  end

  // ==========================================================================
  // Z = Y conj(H)
  // ==========================================================================

  logic signed [31:0] accumulator;
  logic signed [32:0] z_value;
  logic               z_add;
  logic               z_subtract;

  // The sum and difference steps are decoded a cycle ahead, so that the
  // 33-bit adder starts from a register and not from the step decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_add      <= 1'b0;
      z_subtract <= 1'b0;
    end else begin
      z_add      <= busy && (step == 4'd3);
      z_subtract <= busy && (step == 4'd5);
    end
  end

  logic accumulator_clk;
  logic z_value_clk;

  clk_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((busy & ((step == 4'd3) | (step == 4'd5))) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= $signed(product);
    end
  end

  clk_gate u_z_value_gate (
    .clk         (core_clk),
    .enable      (be_busy & (z_add | z_subtract | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (z_value_clk)
  );

  always_ff @(posedge z_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_value <= '0;
    end else if (z_add) begin
      z_value <= 33'(accumulator) + 33'($signed(product));
    end else begin
      z_value <= 33'(accumulator) - 33'($signed(product));
    end
  end

  // ==========================================================================
  // Weight: X = limit16(floor(Z 2^(g - s)))
  // ==========================================================================

  logic [5:0]         shift_amount;
  logic signed [47:0] shift_input;
  logic signed [47:0] shifted;
  logic signed [15:0] limited;

  assign shift_amount = 6'(weight[6:2]) + 6'd15 - 6'(job_gain);
  assign shift_input = {z_value, 15'd0};
  assign shifted = shift_input >>> shift_amount;

  always_comb begin
    if (shifted > 48'sd32767) begin
      limited = 16'sh7FFF;
    end else if (shifted < -48'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = shifted[15:0];
    end
  end

  logic x_re_clk;
  logic x_im_clk;

  clk_gate u_x_re_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((busy & (step == 4'd5)) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (x_re_clk)
  );

  clk_gate u_x_im_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((busy & (step == 4'd7)) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (x_im_clk)
  );

  always_ff @(posedge x_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
    end else begin
      x_re <= limited;
    end
  end

  always_ff @(posedge x_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_im <= '0;
    end else begin
      x_im <= limited;
    end
  end

  // ==========================================================================
  // Soft bit: limit to -7..7 of round(X c / 65536)
  // ==========================================================================

  logic signed [31:0] rounded;
  logic [3:0]         soft_bit;
  logic [3:0]         soft_re;

  assign rounded = ($signed(product) + 32'sd32768) >>> 16;

  always_comb begin
    if (rounded > 32'sd7) begin
      soft_bit = 4'd7;
    end else if (rounded < -32'sd7) begin
      soft_bit = 4'd9;
    end else begin
      soft_bit = rounded[3:0];
    end
  end

  logic soft_re_clk;

  clk_gate u_soft_re_gate (
    .clk         (core_clk),
    .enable      (be_busy & ((busy & (step == 4'd9)) | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (soft_re_clk)
  );

  always_ff @(posedge soft_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_re <= '0;
    end else begin
      soft_re <= soft_bit;
    end
  end

  // ==========================================================================
  // Output queue, four nibbles
  // ==========================================================================

  // Each pair of entries runs on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [5:0] queue [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] queue_clk;
  logic       push;
  logic       pop;

  assign push = busy && (step == 4'd11);
  assign pop = sb_valid && sb_ready;

  // The write pointer moves in steps of two, so a carrier's two nibbles
  // always go to entries 0 and 1 or to entries 2 and 3, one gate per pair.
  for (genvar half = 0; half < 2; half++) begin : g_queue_pair
    clk_gate u_queue_gate (
      .clk         (core_clk),
      .enable      (be_busy & ((push & (write_pointer == 2'(2 * half))) | ~rst_n)),
      .test_enable (test_enable),
      .gclk        (queue_clk[half])
    );

    always_ff @(posedge queue_clk[half] or negedge rst_n) begin
      if (!rst_n) begin
        queue[2 * half]     <= '0;
        queue[2 * half + 1] <= '0;
      end else begin
        queue[2 * half]     <= {first, 1'b0, soft_re};
        queue[2 * half + 1] <= {1'b0, last, soft_bit};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd2;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + (push ? 3'd2 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  assign sb_valid   = (fifo_count != 3'd0);
  assign sb_first   = queue[read_pointer][5];
  assign sb_last    = queue[read_pointer][4];
  assign sb_nibble  = queue[read_pointer][3:0];
  assign sb_station = job_station;
  assign sb_symbol  = job_symbol;
  assign job_done   = pop && sb_last;

endmodule

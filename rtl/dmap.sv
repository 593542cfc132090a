// ============================================================================
// dmap.sv
// CSI-weighted 4-bit soft bits and the soft-bit stream
// ============================================================================

module dmap (
  input  logic        clk,
  input  logic        rst_n,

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
      busy   <= 1'b0;
      step   <= '0;
      y_re   <= '0;
      y_im   <= '0;
      h_re   <= '0;
      h_im   <= '0;
      weight <= '0;
      first  <= 1'b0;
      last   <= 1'b0;
    end else if (accept) begin
      busy   <= 1'b1;
      step   <= '0;
      y_re   <= carrier_y[31:16];
      y_im   <= carrier_y[15:0];
      h_re   <= carrier_h[31:16];
      h_im   <= carrier_h[15:0];
      weight <= carrier_weight;
      first  <= carrier_first;
      last   <= carrier_last;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd11) begin
        busy <= 1'b0;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (busy && ((step == 4'd3) || (step == 4'd5))) begin
      accumulator <= $signed(product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_value <= '0;
    end else if (z_add) begin
      z_value <= 33'(accumulator) + 33'($signed(product));
    end else if (z_subtract) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
      x_im <= '0;
    end else if (busy && (step == 4'd5)) begin
      x_re <= limited;
    end else if (busy && (step == 4'd7)) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_re <= '0;
    end else if (busy && (step == 4'd9)) begin
      soft_re <= soft_bit;
    end
  end

  // ==========================================================================
  // Output queue, four nibbles
  // ==========================================================================

  logic [5:0] queue [4];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic       push;
  logic       pop;

  assign push = busy && (step == 4'd11);
  assign pop = sb_valid && sb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
      read_pointer  <= '0;
      write_pointer <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        queue[write_pointer]         <= {first, 1'b0, soft_re};
        queue[write_pointer + 2'd1]  <= {1'b0, last, soft_bit};
        write_pointer                <= write_pointer + 2'd2;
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

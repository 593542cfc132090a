// ============================================================================
// eq.sv
// Per-carrier channel and noise estimates with CSI weight
// ============================================================================

module eq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eq_start,
  input  logic [2:0]  job_station,
  input  logic [2:0]  job_mu_h,
  input  logic [2:0]  job_mu_n,
  input  logic [3:0]  job_noise_init,
  input  logic        job_init,
  input  logic        job_train,

  input  logic        buffer_stall,
  input  logic [63:0] buffer_rdata,
  output logic        equalizer_request,
  output logic [6:0]  equalizer_address,

  output logic        eq0_men,
  output logic        eq0_wen,
  output logic [8:0]  eq0_addr,
  output logic [63:0] eq0_din,
  /* verilator lint_off UNUSEDSIGNAL */
  // the stored weight is formed again from the noise estimate
  input  logic [63:0] eq0_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        eq1_men,
  output logic        eq1_wen,
  output logic [8:0]  eq1_addr,
  output logic [63:0] eq1_din,
  /* verilator lint_off UNUSEDSIGNAL */
  // the stored weight is formed again from the noise estimate
  input  logic [63:0] eq1_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        eq2_men,
  output logic        eq2_wen,
  output logic [8:0]  eq2_addr,
  output logic [63:0] eq2_din,
  /* verilator lint_off UNUSEDSIGNAL */
  // the stored weight is formed again from the noise estimate
  input  logic [63:0] eq2_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        eq3_men,
  output logic        eq3_wen,
  output logic [8:0]  eq3_addr,
  output logic [63:0] eq3_din,
  /* verilator lint_off UNUSEDSIGNAL */
  // the stored weight is formed again from the noise estimate
  input  logic [63:0] eq3_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        carrier_valid,
  input  logic        carrier_ready,
  output logic [31:0] carrier_y,
  output logic [31:0] carrier_h,
  output logic [6:0]  carrier_weight,
  output logic        carrier_first,
  output logic        carrier_last
);

  localparam logic [3:0] REFERENCE_OFFSET = 4'd8;

  logic        running;
  logic [7:0]  carrier;
  logic [3:0]  step;
  logic        read_taken;
  logic        handoff;

  // ==========================================================================
  // Carrier sequence, 12 cycles a carrier
  // ==========================================================================

  assign equalizer_request = running && (step == 4'd0);
  assign equalizer_address = carrier[6:0];
  assign read_taken = equalizer_request && !buffer_stall;
  assign handoff = running && (step == 4'd11) && (!carrier_valid || carrier_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      carrier <= '0;
      step    <= '0;
    end else if (!running) begin
      if (eq_start) begin
        running <= 1'b1;
        carrier <= '0;
        step    <= '0;
      end
    end else if (step == 4'd0) begin
      if (read_taken) begin
        step <= 4'd1;
      end
    end else if (step == 4'd11) begin
      if (handoff) begin
        step    <= '0;
        carrier <= carrier + 8'd1;
        if (carrier == 8'd255) begin
          running <= 1'b0;
        end
      end
    end else begin
      step <= step + 4'd1;
    end
  end

  // ==========================================================================
  // Known values, PRBS9 two bits a carrier
  // ==========================================================================

  logic [8:0] prbs;
  logic       first_bit;
  logic       second_bit;
  logic       bit_a;
  logic       bit_b;
  logic       known;

  assign first_bit = prbs[8] ^ prbs[4];
  assign second_bit = prbs[7] ^ prbs[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs  <= '1;
      bit_a <= 1'b0;
      bit_b <= 1'b0;
    end else if (!running) begin
      prbs <= '1;
    end else if (read_taken) begin
      prbs  <= {prbs[6:0], first_bit, second_bit};
      bit_a <= first_bit;
      bit_b <= second_bit;
    end
  end

  assign known = (carrier[3:0] == REFERENCE_OFFSET) || job_train;

  // ==========================================================================
  // EQ macro ports
  // ==========================================================================

  logic [3:0]  port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] port_data;
  logic [63:16] state_rdata;
  logic [15:0] final_h_re;
  logic [15:0] final_h_im;
  logic [15:0] final_noise;
  logic [6:0]  final_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable  <= '0;
      port_write   <= 1'b0;
      port_address <= '0;
      port_data    <= '0;
    end else if (read_taken) begin
      port_enable  <= 4'd1 << job_station[2:1];
      port_write   <= 1'b0;
      port_address <= {job_station[0], carrier};
    end else if (handoff) begin
      port_enable  <= 4'd1 << job_station[2:1];
      port_write   <= 1'b1;
      port_address <= {job_station[0], carrier};
      port_data    <= {final_h_re, final_h_im, final_noise, 9'd0, final_weight};
    end else begin
      port_enable <= '0;
    end
  end

  assign eq0_men  = port_enable[0];
  assign eq1_men  = port_enable[1];
  assign eq2_men  = port_enable[2];
  assign eq3_men  = port_enable[3];
  assign eq0_wen  = port_write;
  assign eq1_wen  = port_write;
  assign eq2_wen  = port_write;
  assign eq3_wen  = port_write;
  assign eq0_addr = port_address;
  assign eq1_addr = port_address;
  assign eq2_addr = port_address;
  assign eq3_addr = port_address;
  assign eq0_din  = port_data;
  assign eq1_din  = port_data;
  assign eq2_din  = port_data;
  assign eq3_din  = port_data;

  always_comb begin
    case (job_station[2:1])
      2'd0: state_rdata = eq0_dout[63:16];
      2'd1: state_rdata = eq1_dout[63:16];
      2'd2: state_rdata = eq2_dout[63:16];
      default: state_rdata = eq3_dout[63:16];
    endcase
  end

  // ==========================================================================
  // Estimate update, one adder deep per step
  // ==========================================================================

  function automatic logic signed [16:0] rounded_shift(input logic signed [16:0] value,
                                                       input logic [2:0] amount);
    logic signed [17:0] biased;
    biased = 18'(value);
    if (amount != 3'd0) begin
      biased = biased + (18'sd1 <<< (amount - 3'd1));
    end
    return 17'(biased >>> amount);
  endfunction

  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic        [15:0] noise;
  logic signed [15:0] raw_re;
  logic signed [15:0] raw_im;
  logic signed [16:0] deviation_re;
  logic signed [16:0] deviation_im;
  logic signed [16:0] step_re;
  logic signed [16:0] step_im;
  logic        [15:0] magnitude_re;
  logic        [15:0] magnitude_im;
  logic signed [15:0] updated_re;
  logic signed [15:0] updated_im;
  logic        [15:0] amplitude;
  logic signed [16:0] noise_error;
  logic signed [16:0] noise_step;
  logic        [15:0] updated_noise;

  logic signed [17:0] raw_sum_re;
  logic signed [17:0] raw_sum_im;
  logic        [16:0] amplitude_sum;

  // Y conj(X) = (a' Yre + b' Yim) + j (a' Yim - b' Yre)
  assign raw_sum_re = (bit_a ? -18'(y_re) : 18'(y_re)) + (bit_b ? -18'(y_im) : 18'(y_im));
  assign raw_sum_im = (bit_a ? -18'(y_im) : 18'(y_im)) + (bit_b ? 18'(y_re) : -18'(y_re));
  assign amplitude_sum = 17'(magnitude_re) + 17'(magnitude_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re          <= '0;
      y_im          <= '0;
      h_re          <= '0;
      h_im          <= '0;
      noise         <= '0;
      raw_re        <= '0;
      raw_im        <= '0;
      deviation_re  <= '0;
      deviation_im  <= '0;
      step_re       <= '0;
      step_im       <= '0;
      magnitude_re  <= '0;
      magnitude_im  <= '0;
      updated_re    <= '0;
      updated_im    <= '0;
      amplitude     <= '0;
      noise_error   <= '0;
      noise_step    <= '0;
      updated_noise <= '0;
    end else begin
      case (step)
        4'd3: begin
          {y_re, y_im} <= carrier[7] ? buffer_rdata[63:32] : buffer_rdata[31:0];
          h_re  <= state_rdata[63:48];
          h_im  <= state_rdata[47:32];
          noise <= state_rdata[31:16];
        end
        4'd4: begin
          raw_re <= 16'(raw_sum_re >>> 1);
          raw_im <= 16'(raw_sum_im >>> 1);
        end
        4'd5: begin
          deviation_re <= 17'(raw_re) - 17'(h_re);
          deviation_im <= 17'(raw_im) - 17'(h_im);
        end
        4'd6: begin
          step_re      <= rounded_shift(deviation_re, job_mu_h);
          step_im      <= rounded_shift(deviation_im, job_mu_h);
          magnitude_re <= 16'(deviation_re[16] ? -deviation_re : deviation_re);
          magnitude_im <= 16'(deviation_im[16] ? -deviation_im : deviation_im);
        end
        4'd7: begin
          updated_re <= 16'(17'(h_re) + step_re);
          updated_im <= 16'(17'(h_im) + step_im);
          amplitude  <= amplitude_sum[16] ? 16'hFFFF : amplitude_sum[15:0];
        end
        4'd8: begin
          noise_error <= $signed({1'b0, amplitude}) - $signed({1'b0, noise});
        end
        4'd9: begin
          noise_step <= rounded_shift(noise_error, job_mu_n);
        end
        4'd10: begin
          updated_noise <= 16'($signed({1'b0, noise}) + noise_step);
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Start mode, known and other carriers
  // ==========================================================================

  always_comb begin
    if (job_init) begin
      final_h_re  = known ? raw_re : 16'd0;
      final_h_im  = known ? raw_im : 16'd0;
      final_noise = 16'd1 << job_noise_init;
    end else if (known) begin
      final_h_re  = updated_re;
      final_h_im  = updated_im;
      final_noise = updated_noise;
    end else begin
      final_h_re  = h_re;
      final_h_im  = h_im;
      final_noise = noise;
    end
  end

  // CSI weight: 8 floor(log2 N) plus the three bits below the leading one
  logic [15:0] weight_noise;
  logic [3:0]  leading_one;
  logic [2:0]  below_leading;

  assign weight_noise = (final_noise == 16'd0) ? 16'd1 : final_noise;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (weight_noise[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  always_comb begin
    below_leading = '0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (int'(leading_one) >= 3 - bit_index) begin
        below_leading[bit_index] = weight_noise[int'(leading_one) - 3 + bit_index];
      end
    end
  end

  assign final_weight = {leading_one, below_leading};

  // ==========================================================================
  // Carrier to the demapper
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid  <= 1'b0;
      carrier_y      <= '0;
      carrier_h      <= '0;
      carrier_weight <= '0;
      carrier_first  <= 1'b0;
      carrier_last   <= 1'b0;
    end else if (handoff) begin
      carrier_valid  <= 1'b1;
      carrier_y      <= {y_re, y_im};
      carrier_h      <= {final_h_re, final_h_im};
      carrier_weight <= final_weight;
      carrier_first  <= (carrier == 8'd0);
      carrier_last   <= (carrier == 8'd255);
    end else if (carrier_ready) begin
      carrier_valid <= 1'b0;
    end
  end

endmodule

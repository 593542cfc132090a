// ============================================================================
// eq.sv
// Per-carrier channel and noise estimates with CSI weight
// ============================================================================

module eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        be_busy,
  input  logic        test_enable,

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

  // The stored weight is formed again from the noise estimate, so bits 15:0
  // of the read data are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  output logic        eq0_men,
  output logic        eq0_wen,
  output logic [8:0]  eq0_addr,
  output logic [63:0] eq0_din,
  input  logic [63:0] eq0_dout,
  output logic        eq1_men,
  output logic        eq1_wen,
  output logic [8:0]  eq1_addr,
  output logic [63:0] eq1_din,
  input  logic [63:0] eq1_dout,
  output logic        eq2_men,
  output logic        eq2_wen,
  output logic [8:0]  eq2_addr,
  output logic [63:0] eq2_din,
  input  logic [63:0] eq2_dout,
  output logic        eq3_men,
  output logic        eq3_wen,
  output logic [8:0]  eq3_addr,
  output logic [63:0] eq3_din,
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
  assign handoff = carrier_valid && carrier_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!running) begin
      if (eq_start) begin
        running <= 1'b1;
      end
    end else if (handoff && (carrier == 8'd255)) begin
      running <= 1'b0;
    end
  end

  // Carrier count, on the start and on each handoff
  logic carrier_load;
  logic carrier_clk;

  assign carrier_load = (!running && eq_start) || handoff;

  clk_gate u_carrier_gate (
    .clk         (core_clk),
    .enable      (be_busy & (carrier_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else if (!running) begin
      carrier <= '0;
    end else begin
      carrier <= carrier + 8'd1;
    end
  end

  // Step count, waiting in step 0 for the read and in step 11 for the handoff
  logic step_load;
  logic step_clk;

  assign step_load = running ? (read_taken || handoff || ((step != 4'd0) && (step != 4'd11))) : eq_start;

  clk_gate u_step_gate (
    .clk         (core_clk),
    .enable      (be_busy & (step_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (!running || (step == 4'd11)) begin
      step <= '0;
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
  logic       reference;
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

  // Reference carrier flag kept beside the carrier count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
    end else if (!running) begin
      if (eq_start) begin
        reference <= 1'b0;
      end
    end else if (step == 4'd11) begin
      if (handoff) begin
        reference <= (carrier[3:0] == REFERENCE_OFFSET - 4'd1);
      end
    end
  end

  assign known = reference || job_train;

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

  logic port_address_clk;
  logic port_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= 1'b0;
    end else if (read_taken) begin
      port_enable <= 4'd1 << job_station[2:1];
      port_write  <= 1'b0;
    end else if (handoff) begin
      port_enable <= 4'd1 << job_station[2:1];
      port_write  <= 1'b1;
    end else begin
      port_enable <= '0;
    end
  end

  clk_gate u_port_address_gate (
    .clk         (core_clk),
    .enable      (be_busy & (read_taken | handoff | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (port_address_clk)
  );

  always_ff @(posedge port_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= '0;
    end else begin
      port_address <= {job_station[0], carrier};
    end
  end

  // A read and a handoff never meet, since they wait in different steps
  clk_gate u_port_data_gate (
    .clk         (core_clk),
    .enable      (be_busy & (handoff | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (port_data_clk)
  );

  always_ff @(posedge port_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= {final_h_re, final_h_im, final_noise, 9'd0, final_weight};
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

  // In start mode the stored state is replaced by H = 0 and N = 2^NOISE_INIT
  // when it is read, and the channel step is 1, so that a known carrier takes
  // Hraw and the noise estimate keeps its start value.
  function automatic logic signed [16:0] rounded_shift(input logic signed [16:0] value,
                                                       input logic [2:0] amount);
    logic signed [17:0] biased;
    biased = 18'(value);
    if (amount != 3'd0) begin
      biased = biased + (18'sd1 <<< (amount - 3'd1));
    end
    return 17'(biased >>> amount);
  endfunction

  function automatic logic signed [16:0] raw_limit(input logic signed [17:0] sum);
    logic signed [17:0] half;
    half = sum >>> 1;
    if (half > 18'sd32767) begin
      half = 18'sd32767;
    end
    return 17'(half);
  endfunction

  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic        [15:0] noise;
  logic signed [16:0] work_re;
  logic signed [16:0] work_im;
  logic        [15:0] magnitude_re;
  logic        [15:0] magnitude_im;
  logic signed [16:0] noise_work;
  logic        [2:0]  channel_step;
  logic        [2:0]  noise_step;
  logic signed [17:0] raw_sum_re;
  logic signed [17:0] raw_sum_im;
  logic        [16:0] amplitude_sum;

  // The job settings come from the OFDM buffer's job registers, up to 1.2 ns
  // of wire away (run 20 sign-off, -0.574 ns at the slow corner through the
  // shifters), so they are registered here. They hold from dispatch to the end
  // of the job, and the first update step comes six cycles after the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_step <= '0;
      noise_step   <= '0;
    end else begin
      channel_step <= job_init ? 3'd0 : job_mu_h;
      noise_step   <= job_mu_n;
    end
  end

  // Y conj(X) = (a' Yre + b' Yim) + j (a' Yim - b' Yre)
  assign raw_sum_re = (bit_a ? -18'(y_re) : 18'(y_re)) + (bit_b ? -18'(y_im) : 18'(y_im));
  assign raw_sum_im = (bit_a ? -18'(y_im) : 18'(y_im)) + (bit_b ? 18'(y_re) : -18'(y_re));
  assign amplitude_sum = 17'(magnitude_re) + 17'(magnitude_im);

  logic input_load;
  logic work_load;
  logic magnitude_load;
  logic noise_load;
  logic input_clk;
  logic work_clk;
  logic magnitude_clk;
  logic noise_clk;

  assign input_load = (step == 4'd3);
  assign work_load = (step >= 4'd4) && (step <= 4'd7);
  assign magnitude_load = (step == 4'd6);
  assign noise_load = (step >= 4'd7) && (step <= 4'd10);

  clk_gate u_input_gate (
    .clk         (core_clk),
    .enable      (be_busy & (input_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  clk_gate u_work_gate (
    .clk         (core_clk),
    .enable      (be_busy & (work_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (work_clk)
  );

  clk_gate u_magnitude_gate (
    .clk         (core_clk),
    .enable      (be_busy & (magnitude_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (magnitude_clk)
  );

  clk_gate u_noise_gate (
    .clk         (core_clk),
    .enable      (be_busy & (noise_load | ~rst_n)),
    .test_enable (test_enable),
    .gclk        (noise_clk)
  );

  // Y and the stored state
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re  <= '0;
      y_im  <= '0;
      h_re  <= '0;
      h_im  <= '0;
      noise <= '0;
    end else begin
      {y_re, y_im} <= carrier[7] ? buffer_rdata[63:32] : buffer_rdata[31:0];
      if (job_init) begin
        h_re  <= '0;
        h_im  <= '0;
        noise <= 16'd1 << job_noise_init;
      end else begin
        h_re  <= state_rdata[63:48];
        h_im  <= state_rdata[47:32];
        noise <= state_rdata[31:16];
      end
    end
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_re <= '0;
      work_im <= '0;
    end else begin
      case (step)
        // Hraw, of which only Y = -32768 - 32768j can reach 32768
        4'd4: begin
          work_re <= raw_limit(raw_sum_re);
          work_im <= raw_limit(raw_sum_im);
        end
        // D = Hraw - H
        4'd5: begin
          work_re <= work_re - 17'(h_re);
          work_im <= work_im - 17'(h_im);
        end
        4'd6: begin
          work_re <= rounded_shift(work_re, channel_step);
          work_im <= rounded_shift(work_im, channel_step);
        end
        // H'
        default: begin
          work_re <= 17'(h_re) + work_re;
          work_im <= 17'(h_im) + work_im;
        end
      endcase
    end
  end

  // |D|
  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_re <= '0;
      magnitude_im <= '0;
    end else begin
      magnitude_re <= 16'(work_re[16] ? -work_re : work_re);
      magnitude_im <= 16'(work_im[16] ? -work_im : work_im);
    end
  end

  // A, then N' = N + rs(A - N)
  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_work <= '0;
    end else begin
      case (step)
        4'd7: begin
          noise_work <= amplitude_sum[16] ? 17'h0FFFF : amplitude_sum;
        end
        4'd8: begin
          noise_work <= noise_work - $signed({1'b0, noise});
        end
        4'd9: begin
          noise_work <= rounded_shift(noise_work, noise_step);
        end
        default: begin
          noise_work <= $signed({1'b0, noise}) + noise_work;
        end
      endcase
    end
  end

  // ==========================================================================
  // New state of the carrier
  // ==========================================================================

  always_comb begin
    if (known) begin
      final_h_re = work_re[15:0];
      final_h_im = work_im[15:0];
    end else begin
      final_h_re = h_re;
      final_h_im = h_im;
    end
    if (known && !job_init) begin
      final_noise = noise_work[15:0];
    end else begin
      final_noise = noise;
    end
  end

  // CSI weight: 8 floor(log2 N) plus the three bits below the leading one.
  // Both candidates are weighted before the select, and the leading one is
  // found as a one-hot word, to keep the path from the registers short.
  function automatic logic [6:0] csi_weight(input logic [15:0] value);
    logic [15:0] word;
    logic [15:0] leading;
    logic [15:0] position_mask;
    logic [6:0]  weight;
    word = (value == 16'd0) ? 16'd1 : value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      leading[bit_index] = word[bit_index] && ((word >> (bit_index + 1)) == 16'd0);
    end
    for (int weight_bit = 0; weight_bit < 4; weight_bit++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        position_mask[bit_index] = bit_index[weight_bit];
      end
      weight[3 + weight_bit] = |(leading & position_mask);
    end
    for (int weight_bit = 0; weight_bit < 3; weight_bit++) begin
      weight[weight_bit] = |(leading & (word << (3 - weight_bit)));
    end
    return weight;
  endfunction

  logic [6:0] work_weight;
  logic [6:0] state_weight;

  assign work_weight = csi_weight(noise_work[15:0]);
  assign state_weight = csi_weight(noise);
  assign final_weight = (known && !job_init) ? work_weight : state_weight;

  // ==========================================================================
  // Carrier to the demapper, taken straight from the working registers
  // ==========================================================================

  assign carrier_valid  = running && (step == 4'd11);
  assign carrier_y      = {y_re, y_im};
  assign carrier_h      = {final_h_re, final_h_im};
  assign carrier_weight = final_weight;
  assign carrier_first  = (carrier == 8'd0);
  assign carrier_last   = (carrier == 8'd255);

endmodule

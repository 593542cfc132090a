// ============================================================================
// crx_loop.sv
// Per-station NCO, PI loop filter and lock detector
// ============================================================================

module crx_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         head_job,
  input  logic [2:0]   head_station,
  input  logic         loop_job,
  input  logic [2:0]   loop_station,
  input  logic [127:0] st_ctrl,
  input  logic [127:0] nco_freq,
  input  logic [7:0]   nco_load,
  input  logic [4:0]   prop_shift,
  input  logic [4:0]   integral_shift,
  input  logic [15:0]  lock_threshold,
  input  logic [17:0]  phase_error,
  output logic [17:0]  head_phase,
  output logic [7:0]   st_lock
);

  // Every station word is loaded by its own gated process
  /* verilator lint_off MULTIDRIVEN */
  logic [23:0]        phase [0:7];
  logic signed [27:0] freq [0:7];
  logic [9:0]         lock_count [0:7];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]         load_pending;

  logic               head_clk;
  logic               s1_clk;
  logic               s2_clk;
  logic               s3_clk;
  logic               s4_clk;
  logic               in_reset;

  logic               loop_enable;
  logic               loop_closed;
  logic signed [17:0] error_used;
  logic signed [31:0] error_wide;
  logic signed [23:0] error_phase;
  logic               load_now;
  logic signed [27:0] freq_start;
  logic signed [18:0] error_high;
  logic signed [18:0] error_low;

  logic               s1_valid;
  logic [2:0]         s1_station;
  logic               s1_enable;
  logic signed [27:0] s1_freq;
  logic signed [31:0] s1_integral;
  logic signed [23:0] s1_prop;
  logic               s1_inside;

  logic signed [32:0] freq_sum;
  logic signed [27:0] freq_new;
  logic [9:0]         count_now;
  logic [9:0]         count_new;

  logic               s2_valid;
  logic [2:0]         s2_station;
  logic               s2_enable;
  logic signed [27:0] s2_start;
  logic signed [32:0] s2_sum;
  logic signed [23:0] s2_prop;
  logic [9:0]         s2_count;

  logic               s3_valid;
  logic [2:0]         s3_station;
  logic               s3_enable;
  logic signed [27:0] s3_freq;
  logic signed [23:0] s3_prop;

  logic               s4_valid;
  logic [2:0]         s4_station;
  logic               s4_enable;
  logic [23:0]        s4_step;

  logic [23:0]        phase_new;

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  assign in_reset = !rst_n;

  // Phase for R1 and the delay ring
  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_job || in_reset),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= 18'd0;
    end else begin
      head_phase <= phase[head_station][23:6];
    end
  end

  // Stage 1: error scaling, frequency start value, lock window
  assign loop_enable = st_ctrl[16*loop_station];
  assign loop_closed = st_ctrl[16*loop_station+1];
  assign error_used = loop_closed ? $signed(phase_error) : 18'sd0;
  assign error_wide = {error_used, 14'd0};
  assign error_phase = {error_used, 6'd0};
  assign load_now = load_pending[loop_station] | nco_load[loop_station];
  assign freq_start = load_now ? {nco_freq[16*loop_station +: 16], 12'd0} : freq[loop_station];
  assign error_high = 19'(signed'(phase_error)) - signed'({3'd0, lock_threshold});
  assign error_low = 19'(signed'(phase_error)) + signed'({3'd0, lock_threshold});

  // The station stays on the free clock, where synthesis merges it with the
  // identical register of the gain control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_station <= 3'd0;
    end else begin
      s1_valid <= loop_job;
      if (loop_job) begin
        s1_station <= loop_station;
      end
    end
  end

  clk_gate u_s1_gate (
    .clk         (clk),
    .enable      (loop_job || in_reset),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_enable <= 1'b0;
      s1_freq <= 28'sd0;
      s1_integral <= 32'sd0;
      s1_prop <= 24'sd0;
      s1_inside <= 1'b0;
    end else begin
      s1_enable <= loop_enable;
      s1_freq <= freq_start;
      s1_integral <= error_wide >>> integral_shift;
      s1_prop <= error_phase >>> prop_shift;
      s1_inside <= (error_high <= 19'sd0) && (error_low >= 19'sd0);
    end
  end

  // NCO loads wait for the station's next job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (loop_job && loop_station == 3'(s)) begin
          load_pending[s] <= 1'b0;
        end else if (nco_load[s]) begin
          load_pending[s] <= 1'b1;
        end
      end
    end
  end

  // Stage 2: integrator sum, lock count
  assign freq_sum = 33'(s1_freq) + 33'(s1_integral);
  assign count_now = lock_count[s1_station];

  always_comb begin
    if (!s1_enable) begin
      count_new = 10'd0;
    end else if (s1_inside) begin
      count_new = (count_now == 10'd1023) ? count_now : count_now + 10'd1;
    end else begin
      count_new = (count_now < 10'd4) ? 10'd0 : count_now - 10'd4;
    end
  end

  // The station stays on the free clock, where synthesis merges it with the
  // identical register of the gain control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_station <= 3'd0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_station <= s1_station;
      end
    end
  end

  clk_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_enable <= 1'b0;
      s2_start <= 28'sd0;
      s2_sum <= 33'sd0;
      s2_prop <= 24'sd0;
      s2_count <= 10'd0;
    end else begin
      s2_enable <= s1_enable;
      s2_start <= s1_freq;
      s2_sum <= freq_sum;
      s2_prop <= s1_prop;
      s2_count <= count_new;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_lock_count
    logic count_clk;

    clk_gate u_count_gate (
      .clk         (clk),
      .enable      ((s1_valid && s1_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_count[s] <= 10'd0;
      end else begin
        lock_count[s] <= count_new;
      end
    end
  end

  // Stage 3: saturation, integrator written, lock flag
  always_comb begin
    if (!s2_enable) begin
      freq_new = s2_start;
    end else if (s2_sum[32:27] == {6{s2_sum[32]}}) begin
      freq_new = s2_sum[27:0];
    end else begin
      freq_new = {s2_sum[32], {27{~s2_sum[32]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      st_lock <= 8'd0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        if (s2_count == 10'd1023) begin
          st_lock[s2_station] <= 1'b1;
        end else if (s2_count < 10'd512) begin
          st_lock[s2_station] <= 1'b0;
        end
      end
    end
  end

  clk_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_station <= 3'd0;
      s3_enable <= 1'b0;
      s3_freq <= 28'sd0;
      s3_prop <= 24'sd0;
    end else begin
      s3_station <= s2_station;
      s3_enable <= s2_enable;
      s3_freq <= freq_new;
      s3_prop <= s2_prop;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_freq
    logic freq_clk;

    clk_gate u_freq_gate (
      .clk         (clk),
      .enable      ((s2_valid && s2_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq[s] <= 28'sd0;
      end else begin
        freq[s] <= freq_new;
      end
    end
  end

  // Stage 4: phase step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  clk_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_station <= 3'd0;
      s4_enable <= 1'b0;
      s4_step <= 24'd0;
    end else begin
      s4_station <= s3_station;
      s4_enable <= s3_enable;
      s4_step <= 24'(s3_freq >>> 8) + s3_prop;
    end
  end

  // Stage 5: phase
  assign phase_new = phase[s4_station] + s4_step;

  for (genvar s = 0; s < 8; s++) begin : g_phase
    logic phase_clk;

    clk_gate u_phase_gate (
      .clk         (clk),
      .enable      ((s4_valid && s4_enable && s4_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[s] <= 24'd0;
      end else begin
        phase[s] <= phase_new;
      end
    end
  end

endmodule

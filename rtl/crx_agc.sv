// ============================================================================
// crx_agc.sv
// Per-station tuner gain control with dead band
// ============================================================================

module crx_agc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         loop_job,
  input  logic [2:0]   loop_station,
  input  logic [127:0] st_ctrl,
  input  logic [15:0]  level_reference,
  input  logic [3:0]   band_shift,
  input  logic [3:0]   rate,
  input  logic [15:0]  level,
  output logic [47:0]  agc_code
);

  // Every station word is loaded by its own gated process
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0] gain [0:7];
  /* verilator lint_on MULTIDRIVEN */

  logic        s1_clk;
  logic        s2_clk;
  logic        in_reset;

  logic [15:0] band;

  logic        s1_valid;
  logic [2:0]  s1_station;
  logic        s1_active;
  logic [15:0] s1_level;
  logic [16:0] s1_high;
  logic [15:0] s1_low;
  logic [15:0] s1_step;

  logic        s2_valid;
  logic [2:0]  s2_station;
  logic        s2_active;
  logic        s2_up;
  logic        s2_down;
  logic [15:0] s2_gain;
  logic [15:0] s2_step;

  logic [16:0] gain_up;
  logic [16:0] gain_down;
  logic [15:0] gain_new;

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  assign in_reset = !rst_n;

  // Stage 1: band edges
  assign band = level_reference >> band_shift;

  // The station stays on the free clock, where synthesis merges it with the
  // identical register of the loop filter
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
      s1_active <= 1'b0;
      s1_level <= 16'd0;
      s1_high <= 17'd0;
      s1_low <= 16'd0;
      s1_step <= 16'd0;
    end else begin
      s1_active <= st_ctrl[16*loop_station] & st_ctrl[16*loop_station+2];
      s1_level <= level;
      s1_high <= {1'b0, level_reference} + {1'b0, band};
      s1_low <= level_reference - band;
      s1_step <= 16'd1 << rate;
    end
  end

  // Stage 2: compare
  // The station stays on the free clock, where synthesis merges it with the
  // identical register of the loop filter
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
      s2_active <= 1'b0;
      s2_up <= 1'b0;
      s2_down <= 1'b0;
      s2_gain <= 16'd0;
      s2_step <= 16'd0;
    end else begin
      s2_active <= s1_active;
      s2_down <= {1'b0, s1_level} > s1_high;
      s2_up <= s1_level < s1_low;
      s2_gain <= gain[s1_station];
      s2_step <= s1_step;
    end
  end

  // Stage 3: saturating step
  assign gain_up = {1'b0, s2_gain} + {1'b0, s2_step};
  assign gain_down = {1'b0, s2_gain} - {1'b0, s2_step};

  always_comb begin
    if (s2_down) begin
      gain_new = gain_down[16] ? 16'd0 : gain_down[15:0];
    end else if (s2_up) begin
      gain_new = gain_up[16] ? 16'hFFFF : gain_up[15:0];
    end else begin
      gain_new = s2_gain;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_gain
    logic gain_clk;

    clk_gate u_gain_gate (
      .clk         (clk),
      .enable      ((s2_valid && s2_active && s2_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[s] <= 16'h8000;
      end else begin
        gain[s] <= gain_new;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_code
    assign agc_code[6*s +: 6] = gain[s][15:10];
  end

endmodule

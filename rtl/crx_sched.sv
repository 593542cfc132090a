// ============================================================================
// crx_sched.sv
// Slot grid, rounds, job records and configuration strobes
// ============================================================================

module crx_sched
  import crx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_frame_avail,
  input  logic [127:0] st_ctrl,
  output logic         link_pop,
  output logic         round_start,
  output logic         apply_fe,
  output logic         apply_coef,
  output logic         apply_be,
  output logic         agc_update,
  output logic [4:0]   slot_cycle,
  output logic [4:0]   job_valid,
  output logic [14:0]  job_station,
  output logic [34:0]  job_count,
  output logic [4:0]   job_wrapped,
  output logic [4:0]   job_enable,
  output logic [4:0]   job_regen
);

  localparam int LAST_CYCLE = SLOT_CYCLES - 1;
  localparam int AGE_LOOP = T_LOOP / SLOT_CYCLES;
  localparam int CYC_LOOP = T_LOOP % SLOT_CYCLES;

  // A strobe at round offset X is launched in cycle X - 1 of station 0's job
  localparam int AGE_COEF = (ROUND_APPLY_COEF - 1) / SLOT_CYCLES;
  localparam int CYC_COEF = (ROUND_APPLY_COEF - 1) % SLOT_CYCLES;
  localparam int AGE_FE = (ROUND_APPLY_FE - 1) / SLOT_CYCLES;
  localparam int CYC_FE = (ROUND_APPLY_FE - 1) % SLOT_CYCLES;
  localparam int AGE_BE = (ROUND_APPLY_BE - 1) / SLOT_CYCLES;
  localparam int CYC_BE = (ROUND_APPLY_BE - 1) % SLOT_CYCLES;
  localparam int AGE_AGC = (T_AGC_DONE - 1) / SLOT_CYCLES;
  localparam int CYC_AGC = (T_AGC_DONE - 1) % SLOT_CYCLES;

  logic [2:0] station [0:JOB_AGES-1];
  logic [6:0] count [0:JOB_AGES-1];
  // Every station word is loaded by its own gated process
  /* verilator lint_off MULTIDRIVEN */
  logic [6:0] sample_count [0:7];
  logic [7:0] sample_wrapped;
  /* verilator lint_on MULTIDRIVEN */

  logic       record_clk;
  logic       in_reset;

  logic       slot_end;
  logic       round_continues;
  logic       next_valid;
  logic [2:0] next_station;
  logic [2:0] loop_station;
  logic       loop_enable;
  logic       loop_regen;
  logic       loop_job;
  logic [4:0] enable_now;
  logic [4:0] regen_now;

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  assign in_reset = !rst_n;

  // Next slot
  assign slot_end = slot_cycle == 5'(LAST_CYCLE);
  assign round_continues = job_valid[0] && station[0] != 3'd7;
  assign next_valid = round_continues || link_frame_avail;
  assign next_station = round_continues ? station[0] + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 5'd0;
    end else if (slot_end) begin
      slot_cycle <= 5'd0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  // Station controls read by the loop stage
  assign loop_job = job_valid[AGE_LOOP] && slot_cycle == 5'(CYC_LOOP);
  assign loop_station = station[AGE_LOOP];
  assign loop_enable = st_ctrl[16*loop_station];
  assign loop_regen = st_ctrl[16*loop_station+3];

  always_comb begin
    enable_now = job_enable;
    regen_now = job_regen;
    if (loop_job) begin
      enable_now[AGE_LOOP] = loop_enable;
      regen_now[AGE_LOOP] = loop_regen;
    end
  end

  // Job records
  clk_gate u_record_gate (
    .clk         (clk),
    .enable      (slot_end || in_reset),
    .test_enable (test_enable),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 5'd0;
      job_wrapped <= 5'd0;
      for (int a = 0; a < JOB_AGES; a++) begin
        station[a] <= 3'd0;
        count[a] <= 7'd0;
      end
    end else begin
      job_valid <= {job_valid[JOB_AGES-2:0], next_valid};
      job_wrapped <= {job_wrapped[JOB_AGES-2:0], sample_wrapped[next_station]};
      for (int a = JOB_AGES - 1; a > 0; a--) begin
        station[a] <= station[a-1];
        count[a] <= count[a-1];
      end
      station[0] <= next_station;
      count[0] <= sample_count[next_station];
    end
  end

  // Station controls, loaded in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_enable <= 5'd0;
      job_regen <= 5'd0;
    end else if (slot_end) begin
      job_enable <= {enable_now[JOB_AGES-2:0], 1'b0};
      job_regen <= {regen_now[JOB_AGES-2:0], 1'b0};
    end else begin
      job_enable <= enable_now;
      job_regen <= regen_now;
    end
  end

  for (genvar a = 0; a < JOB_AGES; a++) begin : g_record
    assign job_station[3*a +: 3] = station[a];
    assign job_count[7*a +: 7] = count[a];
  end

  // Sample counts
  for (genvar s = 0; s < 8; s++) begin : g_count
    logic count_clk;

    clk_gate u_count_gate (
      .clk         (clk),
      .enable      ((loop_job && loop_station == 3'(s)) || in_reset),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_count[s] <= 7'd0;
        sample_wrapped[s] <= 1'b0;
      end else if (loop_enable) begin
        sample_count[s] <= (count[AGE_LOOP] == 7'(COUNT_MODULUS - 1)) ? 7'd0 : count[AGE_LOOP] + 7'd1;
        sample_wrapped[s] <= job_wrapped[AGE_LOOP] | (count[AGE_LOOP] == 7'(COUNT_MODULUS - 1));
      end else begin
        sample_count[s] <= 7'd0;
        sample_wrapped[s] <= 1'b0;
      end
    end
  end

  // Pop and strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pop <= 1'b0;
      round_start <= 1'b0;
      apply_coef <= 1'b0;
      apply_fe <= 1'b0;
      apply_be <= 1'b0;
      agc_update <= 1'b0;
    end else begin
      link_pop <= slot_end && next_valid;
      round_start <= slot_end && next_valid && !round_continues;
      apply_coef <= job_valid[AGE_COEF] && station[AGE_COEF] == 3'd0 && slot_cycle == 5'(CYC_COEF);
      apply_fe <= job_valid[AGE_FE] && station[AGE_FE] == 3'd0 && slot_cycle == 5'(CYC_FE);
      apply_be <= job_valid[AGE_BE] && station[AGE_BE] == 3'd0 && slot_cycle == 5'(CYC_BE);
      agc_update <= job_valid[AGE_AGC] && station[AGE_AGC] == 3'd7 && slot_cycle == 5'(CYC_AGC);
    end
  end

endmodule

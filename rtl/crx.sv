// ============================================================================
// crx.sv
// Carrier recovery, envelope, gain control and slot scheduler
// ============================================================================

module crx
  import crx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Link FIFO
  input  logic         link_frame_avail,
  input  logic [31:0]  link_sample,
  output logic         link_pop,

  // Register file
  output logic         round_start,
  output logic         apply_fe,
  output logic         apply_coef,
  output logic         apply_be,
  input  logic [127:0] st_ctrl,
  input  logic [127:0] nco_freq,
  input  logic [7:0]   nco_load,
  // Reserved fields and FE_REG[4..7] have no function in this revision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] fe_reg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Tuner gain and status
  output logic [47:0]  agc_code,
  output logic         agc_update,
  output logic [7:0]   st_lock,

  // Jobs and CORDIC towards hrg
  output logic [4:0]   slot_cycle,
  output logic [4:0]   job_valid,
  output logic [14:0]  job_station,
  output logic [34:0]  job_count,
  output logic [4:0]   job_wrapped,
  output logic [4:0]   job_enable,
  output logic [4:0]   job_regen,
  output logic [31:0]  head_sample,
  output logic [17:0]  head_phase,
  output logic [15:0]  env_sample,
  input  logic         rot_valid,
  input  logic [17:0]  rot_x,
  input  logic [17:0]  rot_y,
  input  logic [17:0]  rot_phase,
  output logic [18:0]  cordic_x,
  output logic [18:0]  cordic_y
);

  // Issue flags are registered, so they are decoded one cycle ahead
  localparam int AGE_R1 = (T_R1 - 1) / SLOT_CYCLES;
  localparam int CYC_R1 = (T_R1 - 1) % SLOT_CYCLES;
  localparam int AGE_V = (T_V - 1) / SLOT_CYCLES;
  localparam int CYC_V = (T_V - 1) % SLOT_CYCLES;
  localparam int AGE_LOOP = T_LOOP / SLOT_CYCLES;
  localparam int CYC_LOOP = T_LOOP % SLOT_CYCLES;

  logic               sample_clk;
  logic               envelope_clk;
  logic               in_reset;

  logic               r1_issue;
  logic               v_issue;
  logic               cordic_valid;
  logic               cordic_vector;
  logic [17:0]        cordic_in_x;
  logic [17:0]        cordic_in_y;
  logic [17:0]        cordic_in_z;
  logic [17:0]        cordic_z;

  logic signed [21:0] envelope_sum;
  logic signed [18:0] envelope_scaled;

  logic               head_job;
  logic               loop_job;
  logic [2:0]         loop_station;

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  assign in_reset = !rst_n;

  // Scheduler
  crx_sched u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .link_frame_avail (link_frame_avail),
    .st_ctrl          (st_ctrl),
    .link_pop         (link_pop),
    .round_start      (round_start),
    .apply_fe         (apply_fe),
    .apply_coef       (apply_coef),
    .apply_be         (apply_be),
    .agc_update       (agc_update),
    .slot_cycle       (slot_cycle),
    .job_valid        (job_valid),
    .job_station      (job_station),
    .job_count        (job_count),
    .job_wrapped      (job_wrapped),
    .job_enable       (job_enable),
    .job_regen        (job_regen)
  );

  // Sample capture
  clk_gate u_sample_gate (
    .clk         (clk),
    .enable      (link_pop || in_reset),
    .test_enable (test_enable),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_sample <= 32'd0;
    end else begin
      head_sample <= link_sample;
    end
  end

  // CORDIC issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_issue <= 1'b0;
      v_issue <= 1'b0;
    end else begin
      r1_issue <= job_valid[AGE_R1] && slot_cycle == 5'(CYC_R1);
      v_issue <= job_valid[AGE_V] && slot_cycle == 5'(CYC_V);
    end
  end

  // Any issue opens the CORDIC operand gate. rot_valid is decoded from the job
  // records inside hrg in the same cycle, so this enable is deeper than the rest.
  always_comb begin
    cordic_valid = 1'b0;
    cordic_vector = 1'b0;
    cordic_in_x = 18'd0;
    cordic_in_y = 18'd0;
    cordic_in_z = 18'd0;
    if (r1_issue) begin
      cordic_valid = 1'b1;
      cordic_in_x = {{2{head_sample[31]}}, head_sample[31:16]};
      cordic_in_y = {{2{head_sample[15]}}, head_sample[15:0]};
      cordic_in_z = -head_phase;
    end else if (v_issue) begin
      cordic_valid = 1'b1;
      cordic_vector = 1'b1;
      cordic_in_x = cordic_x[17:0];
      cordic_in_y = cordic_y[17:0];
    end else if (rot_valid) begin
      cordic_valid = 1'b1;
      cordic_in_x = rot_x;
      cordic_in_y = rot_y;
      cordic_in_z = rot_phase;
    end
  end

  crx_cordic u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (cordic_valid),
    .in_vector   (cordic_vector),
    .in_x        (cordic_in_x),
    .in_y        (cordic_in_y),
    .in_z        (cordic_in_z),
    .out_x       (cordic_x),
    .out_y       (cordic_y),
    .out_z       (cordic_z)
  );

  // Envelope, 3/8 of the in-phase part
  assign envelope_sum = 22'(signed'(cordic_x)) + 22'(signed'({cordic_x, 1'b0})) + 22'sd4;
  assign envelope_scaled = 19'(envelope_sum >>> 3);

  clk_gate u_envelope_gate (
    .clk         (clk),
    .enable      (v_issue || in_reset),
    .test_enable (test_enable),
    .gclk        (envelope_clk)
  );

  always_ff @(posedge envelope_clk or negedge rst_n) begin
    if (!rst_n) begin
      env_sample <= 16'd0;
    end else if (envelope_scaled[18:15] == {4{envelope_scaled[18]}}) begin
      env_sample <= envelope_scaled[15:0];
    end else begin
      env_sample <= {envelope_scaled[18], {15{~envelope_scaled[18]}}};
    end
  end

  // Loop filter, lock and gain
  assign head_job = job_valid[0] && slot_cycle == 5'd0;
  assign loop_job = job_valid[AGE_LOOP] && slot_cycle == 5'(CYC_LOOP);
  assign loop_station = job_station[3*AGE_LOOP +: 3];

  crx_loop u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .head_job       (head_job),
    .head_station   (job_station[2:0]),
    .loop_job       (loop_job),
    .loop_station   (loop_station),
    .st_ctrl        (st_ctrl),
    .nco_freq       (nco_freq),
    .nco_load       (nco_load),
    .prop_shift     (fe_reg[4:0]),
    .integral_shift (fe_reg[12:8]),
    .lock_threshold (fe_reg[31:16]),
    .phase_error    (cordic_z),
    .head_phase     (head_phase),
    .st_lock        (st_lock)
  );

  crx_agc u_agc (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .loop_job        (loop_job),
    .loop_station    (loop_station),
    .st_ctrl         (st_ctrl),
    .level_reference (fe_reg[47:32]),
    .band_shift      (fe_reg[51:48]),
    .rate            (fe_reg[55:52]),
    .level           (cordic_x[16:1]),
    .agc_code        (agc_code)
  );

endmodule

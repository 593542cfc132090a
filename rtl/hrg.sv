// ============================================================================
// hrg.sv
// Host regenerator, subtraction and CIC decimation
// ============================================================================

module hrg
  import crx_pkg::*;
#(
  parameter int ENV_TAPS = 49,
  parameter int NCOEF    = (ENV_TAPS + 1) / 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Register file
  input  logic [NCOEF*16-1:0] coef,
  input  logic [71:0]        sym_pos,
  input  logic [7:0]         sym_load,

  // Decimated samples
  output logic               dec_valid,
  output logic [2:0]         dec_station,
  output logic [15:0]        dec_i,
  output logic [15:0]        dec_q,
  output logic               dec_sym_load,
  output logic [8:0]         dec_sym_pos,

  // Jobs and CORDIC from crx
  input  logic [4:0]         slot_cycle,
  input  logic [4:0]         job_valid,
  input  logic [14:0]        job_station,
  input  logic [34:0]        job_count,
  input  logic [4:0]         job_wrapped,
  input  logic [4:0]         job_enable,
  input  logic [4:0]         job_regen,
  input  logic [31:0]        head_sample,
  input  logic [17:0]        head_phase,
  input  logic [15:0]        env_sample,
  output logic               rot_valid,
  output logic [17:0]        rot_x,
  output logic [17:0]        rot_y,
  output logic [17:0]        rot_phase,
  input  logic [18:0]        cordic_x,
  input  logic [18:0]        cordic_y,

  // ENV
  output logic               env_men,
  output logic               env_wen,
  output logic [7:0]         env_addr,
  output logic [63:0]        env_din,
  input  logic [63:0]        env_dout,

  // DLY0
  output logic               dly0_men,
  output logic               dly0_wen,
  output logic [8:0]         dly0_addr,
  output logic [31:0]        dly0_din,
  input  logic [31:0]        dly0_dout,

  // DLY1
  output logic               dly1_men,
  output logic               dly1_wen,
  output logic [8:0]         dly1_addr,
  output logic [31:0]        dly1_din,
  input  logic [31:0]        dly1_dout
);

  localparam int AGE_FIR = T_ENV_WRITE / SLOT_CYCLES;
  localparam int CYC_FIR = T_ENV_WRITE % SLOT_CYCLES;
  localparam int AGE_CIC = T_CIC / SLOT_CYCLES;
  localparam int CYC_CIC = T_CIC % SLOT_CYCLES;

  logic               fir_start;
  logic               cic_start;
  logic signed [15:0] fir_out;
  logic               state_men;
  logic               state_wen;
  logic [8:0]         state_addr;
  logic [31:0]        state_din_i;
  logic [31:0]        state_din_q;

  assign fir_start = job_valid[AGE_FIR] && slot_cycle == 5'(CYC_FIR);
  assign cic_start = job_valid[AGE_CIC] && slot_cycle == 5'(CYC_CIC);

  // Envelope FIR
  hrg_fir #(
    .ENV_TAPS (ENV_TAPS),
    .NCOEF    (NCOEF)
  ) u_fir (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (fir_start),
    .start_station (job_station[3*AGE_FIR +: 3]),
    .start_count   (job_count[7*AGE_FIR +: 7]),
    .start_wrapped (job_wrapped[AGE_FIR]),
    .env_sample    (env_sample),
    .coef          (coef),
    .env_men       (env_men),
    .env_wen       (env_wen),
    .env_addr      (env_addr),
    .env_din       (env_din),
    .env_dout      (env_dout),
    .fir_out       (fir_out)
  );

  // Delay rings, R2, subtraction, R3
  hrg_regen #(
    .ENV_TAPS (ENV_TAPS)
  ) u_regen (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .slot_cycle  (slot_cycle),
    .job_valid   (job_valid),
    .job_station (job_station),
    .job_count   (job_count),
    .job_wrapped (job_wrapped),
    .job_enable  (job_enable),
    .job_regen   (job_regen),
    .head_sample (head_sample),
    .head_phase  (head_phase),
    .fir_out     (fir_out),
    .cordic_x    (cordic_x),
    .cordic_y    (cordic_y),
    .rot_valid   (rot_valid),
    .rot_x       (rot_x),
    .rot_y       (rot_y),
    .rot_phase   (rot_phase),
    .state_men   (state_men),
    .state_wen   (state_wen),
    .state_addr  (state_addr),
    .state_din_i (state_din_i),
    .state_din_q (state_din_q),
    .dly0_men    (dly0_men),
    .dly0_wen    (dly0_wen),
    .dly0_addr   (dly0_addr),
    .dly0_din    (dly0_din),
    .dly0_dout   (dly0_dout),
    .dly1_men    (dly1_men),
    .dly1_wen    (dly1_wen),
    .dly1_addr   (dly1_addr),
    .dly1_din    (dly1_din),
    .dly1_dout   (dly1_dout)
  );

  // CIC decimator
  hrg_cic #(
    .ENV_TAPS (ENV_TAPS)
  ) u_cic (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (cic_start),
    .start_station (job_station[3*AGE_CIC +: 3]),
    .start_count   (job_count[7*AGE_CIC +: 7]),
    .start_wrapped (job_wrapped[AGE_CIC]),
    .start_enable  (job_enable[AGE_CIC]),
    .cordic_x      (cordic_x),
    .cordic_y      (cordic_y),
    .state_men     (state_men),
    .state_wen     (state_wen),
    .state_addr    (state_addr),
    .state_din_i   (state_din_i),
    .state_din_q   (state_din_q),
    .dly0_dout     (dly0_dout[29:0]),
    .dly1_dout     (dly1_dout[29:0]),
    .sym_pos       (sym_pos),
    .sym_load      (sym_load),
    .dec_valid     (dec_valid),
    .dec_station   (dec_station),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_sym_load  (dec_sym_load),
    .dec_sym_pos   (dec_sym_pos)
  );

endmodule

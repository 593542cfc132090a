// ============================================================================
// hrg_regen.sv
// Delay rings, host remodulation, subtraction and derotation
// ============================================================================

module hrg_regen
  import crx_pkg::*;
#(
  parameter int ENV_TAPS = 49
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [4:0]         slot_cycle,
  input  logic [4:0]         job_valid,
  // Records of every age are passed whole, and this block uses ages 0, 2 and 3.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]        job_station,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [34:0]        job_count,
  input  logic [4:0]         job_wrapped,
  input  logic [4:0]         job_enable,
  input  logic [4:0]         job_regen,
  input  logic [31:0]        head_sample,
  input  logic [17:0]        head_phase,
  input  logic signed [15:0] fir_out,
  // The R2 result needs 18 bits, so bit 18 is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [18:0] cordic_x,
  input  logic signed [18:0] cordic_y,
  /* verilator lint_on UNUSEDSIGNAL */

  // Rotations lent by crx
  output logic               rot_valid,
  output logic [17:0]        rot_x,
  output logic [17:0]        rot_y,
  output logic [17:0]        rot_phase,

  // CIC state words
  input  logic               state_men,
  input  logic               state_wen,
  input  logic [8:0]         state_addr,
  input  logic [31:0]        state_din_i,
  input  logic [31:0]        state_din_q,

  // DLY0, DLY1
  output logic               dly0_men,
  output logic               dly0_wen,
  output logic [8:0]         dly0_addr,
  output logic [31:0]        dly0_din,
  input  logic [31:0]        dly0_dout,
  output logic               dly1_men,
  output logic               dly1_wen,
  output logic [8:0]         dly1_addr,
  output logic [31:0]        dly1_din,
  // Bits 31:18 of a phase word are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        dly1_dout
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int DELAY = (ENV_TAPS - 1) / 2;
  localparam int T_WRITE = 1;
  localparam int T_PHASE_AGAIN = T_SAMPLE_READ + 2;
  localparam int T_DIFFERENCE = T_SAMPLE_READ + 2;

  logic [4:0] back_half;
  logic [5:0] ring_index [0:4];
  logic [6:0] old_back [0:4];
  logic [5:0] old_index [0:4];

  logic       write_now;
  logic       phase_read;
  logic       r2_issue;
  logic       sample_read;
  logic       difference_now;
  logic       phase_read_again;
  logic       r3_issue;

  logic signed [17:0] host_i;
  logic signed [17:0] host_q;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;
  logic [17:0]        y_i;
  logic [17:0]        y_q;
  logic               difference_clk;

  function automatic logic event_at(input logic [4:0] valid, input logic [4:0] cycle, input int offset);
    return valid[offset / SLOT_CYCLES] && cycle == 5'(offset % SLOT_CYCLES);
  endfunction

  // Back half runs once sample n-D exists
  for (genvar a = 0; a < 5; a++) begin : g_age
    assign back_half[a] = job_enable[a] && (job_wrapped[a] || job_count[7*a +: 7] >= 7'(DELAY));
    assign ring_index[a] = (job_count[7*a +: 7] >= 7'(DELAY_RING)) ? 6'(job_count[7*a +: 7] - 7'(DELAY_RING))
                                                                   : job_count[7*a +: 6];
    assign old_back[a] = 7'(ring_index[a]) - 7'(DELAY);
    assign old_index[a] = old_back[a][6] ? 6'(old_back[a] + 7'(DELAY_RING)) : old_back[a][5:0];
  end

  assign write_now = event_at(job_valid, slot_cycle, T_WRITE);
  assign phase_read = event_at(back_half, slot_cycle, T_PHASE_READ);
  assign r2_issue = event_at(back_half & job_regen, slot_cycle, T_R2);
  assign sample_read = event_at(back_half, slot_cycle, T_SAMPLE_READ);
  assign phase_read_again = event_at(back_half, slot_cycle, T_PHASE_AGAIN);
  assign difference_now = event_at(back_half, slot_cycle, T_DIFFERENCE);
  assign r3_issue = event_at(back_half, slot_cycle, T_R3);

  // DLY0: sample ring and the I words of the CIC state
  always_comb begin
    dly0_men = state_men;
    dly0_wen = state_wen;
    dly0_addr = state_addr;
    dly0_din = state_din_i;
    if (write_now) begin
      dly0_men = 1'b1;
      dly0_wen = 1'b1;
      dly0_addr = {job_station[2:0], ring_index[0]};
      dly0_din = head_sample;
    end else if (sample_read) begin
      dly0_men = 1'b1;
      dly0_wen = 1'b0;
      dly0_addr = {job_station[3*(T_SAMPLE_READ/SLOT_CYCLES) +: 3], old_index[T_SAMPLE_READ/SLOT_CYCLES]};
    end
  end

  // DLY1: phase ring, read for R2 and again for R3, and the Q words of the CIC state
  always_comb begin
    dly1_men = state_men;
    dly1_wen = state_wen;
    dly1_addr = state_addr;
    dly1_din = state_din_q;
    if (write_now) begin
      dly1_men = 1'b1;
      dly1_wen = 1'b1;
      dly1_addr = {job_station[2:0], ring_index[0]};
      dly1_din = {14'd0, head_phase};
    end else if (phase_read) begin
      dly1_men = 1'b1;
      dly1_wen = 1'b0;
      dly1_addr = {job_station[3*(T_PHASE_READ/SLOT_CYCLES) +: 3], old_index[T_PHASE_READ/SLOT_CYCLES]};
    end else if (phase_read_again) begin
      dly1_men = 1'b1;
      dly1_wen = 1'b0;
      dly1_addr = {job_station[3*(T_PHASE_AGAIN/SLOT_CYCLES) +: 3], old_index[T_PHASE_AGAIN/SLOT_CYCLES]};
    end
  end

  // Subtraction of the remodulated host, which stays within +-53,962
  assign host_i = job_regen[T_DIFFERENCE/SLOT_CYCLES] ? cordic_x[17:0] : 18'sd0;
  assign host_q = job_regen[T_DIFFERENCE/SLOT_CYCLES] ? cordic_y[17:0] : 18'sd0;
  assign diff_i = 18'(signed'(dly0_dout[31:16])) - host_i;
  assign diff_q = 18'(signed'(dly0_dout[15:0])) - host_q;

  clk_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_now || in_reset),
    .test_enable (test_enable),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= 18'd0;
      y_q <= 18'd0;
    end else begin
      y_i <= diff_i;
      y_q <= diff_q;
    end
  end

  // Rotation requests
  always_comb begin
    rot_valid = 1'b0;
    rot_x = 18'd0;
    rot_y = 18'd0;
    rot_phase = 18'd0;
    if (r2_issue) begin
      rot_valid = 1'b1;
      rot_x = 18'(fir_out);
      rot_phase = dly1_dout[17:0];
    end else if (r3_issue) begin
      rot_valid = 1'b1;
      rot_x = y_i;
      rot_y = y_q;
      rot_phase = -dly1_dout[17:0];
    end
  end

endmodule

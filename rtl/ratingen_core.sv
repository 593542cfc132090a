// ============================================================================
// ratingen_core.sv
// Core logic of the demodulator
// ============================================================================

module ratingen_core (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       tnr_clk,
  input  logic [7:0] tnr_data,
  input  logic       tnr_frame,
  output logic       tnr_agc,
  output logic       host_clk,
  output logic [3:0] host_data,
  output logic       host_frame,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  assign tnr_agc = 1'b0;
  assign host_clk = 1'b0;
  assign host_data = 4'd0;
  assign host_frame = 1'b0;
  assign jtag_tdo = 1'b0;
  assign scan_out = 2'b00;

endmodule

// ============================================================================
// sram_512x32_model.sv
// DLY macro model with one stuck cell on demand
// ============================================================================

`timescale 1ns/1ps

// Cell fault, set by the testbench
package sram_fault_pkg;

  bit         armed    = 1'b0;
  logic [8:0] address  = 9'h000;
  int         position = 0;
  logic       value    = 1'b0;

endpackage

// DLY0 and DLY1 share the model, so an armed fault is in both. The storage is
// the PDK's behavioural core, and with the fault off the model is the PDK's
// own. The wrappers tie the bit masks high, so every write is a whole word and
// forcing the bit in the written data is the same as a stuck cell.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] stuck_mask;
  wire [31:0] stuck_bits;
  wire [31:0] din;
  wire [31:0] bist_din;

  assign stuck_mask = sram_fault_pkg::armed ? (32'h1 << sram_fault_pkg::position) : 32'h0;
  assign stuck_bits = {32{sram_fault_pkg::value}} & stuck_mask;

  assign din = (A_ADDR == sram_fault_pkg::address) ? ((A_DIN & ~stuck_mask) | stuck_bits) : A_DIN;
  assign bist_din = (A_BIST_ADDR == sram_fault_pkg::address) ? ((A_BIST_DIN & ~stuck_mask) | stuck_bits)
                                                             : A_BIST_DIN;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

// ============================================================================
// faulty_sram_512x32.sv
// 512x32 macro model with one stuck-at-0 cell
// ============================================================================

`timescale 1ns/1ps

// Replaces the PDK model of the DLY0 and DLY1 macros in the memory test bench only.
// The storage is the PDK's behavioural core. Every write is a whole word, so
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

  // Faulty cell
  localparam logic [8:0] FAULT_ADDRESS = 9'h1B7;
  localparam int         FAULT_BIT     = 9;

  function automatic logic [31:0] inject(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] word;
    word = data;
    if (address == FAULT_ADDRESS) begin
      word[FAULT_BIT] = 1'b0;
    end
    return word;
  endfunction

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
    .A_DIN       (inject(A_ADDR, A_DIN)),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (inject(A_BIST_ADDR, A_BIST_DIN)),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

// ============================================================================
// faulty_sram_256x64.sv
// 256x64 macro model with two stuck-at-0 cells
// ============================================================================

`timescale 1ns/1ps

// Replaces the PDK model of the ENV macro in the memory test bench only.
// The storage is the PDK's behavioural core. Every write is a whole word, so
// forcing the bit in the written data is the same as a stuck cell.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Faulty cells
  localparam logic [7:0] FIRST_ADDRESS  = 8'h5C;
  localparam int         FIRST_BIT      = 21;
  localparam logic [7:0] SECOND_ADDRESS = 8'hA3;
  localparam int         SECOND_BIT     = 50;

  function automatic logic [63:0] inject(input logic [7:0] address, input logic [63:0] data);
    logic [63:0] word;
    word = data;
    if (address == FIRST_ADDRESS) begin
      word[FIRST_BIT] = 1'b0;
    end
    if (address == SECOND_ADDRESS) begin
      word[SECOND_BIT] = 1'b0;
    end
    return word;
  endfunction

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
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

// ============================================================================
// sram_256x64.sv
// 256x64 single-port SRAM with BIST port and read capture
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  // Unused: the read capture must keep running while MBIST holds the
  // functional reset, so the wrapper has no flop that takes a reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] sram_dout;
  logic        read_enable;
  logic        bist_read_enable;

  assign read_enable = men & ~wen;
  assign bist_read_enable = bist_men & ~bist_wen;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  // No reset on purpose: these flops capture BIST reads while the functional
  // reset is held, and nothing reads them before a read has filled them.
  always_ff @(posedge clk) begin
    dout <= sram_dout;
  end

endmodule

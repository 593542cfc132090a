// ============================================================================
// sram_512x32.sv
// 512x32 single-port SRAM with BIST port and read capture
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  // Unused: the read capture must keep running while MBIST holds the
  // functional reset, so the wrapper has no flop that takes a reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] sram_dout;
  logic        read_enable;
  logic        bist_read_enable;
  logic        read_q;
  logic        capture_clk;

  assign read_enable = men & ~wen;
  assign bist_read_enable = bist_men & ~bist_wen;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read capture
  // No reset on purpose: these flops capture BIST reads while the functional
  // reset is held, and nothing reads them before a read has filled them.
  // The macro output moves only on a read, so the capture is clocked only at
  // the edge after a functional or BIST read.
  always_ff @(posedge clk) begin
    read_q <= read_enable | bist_read_enable;
  end

  clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= sram_dout;
  end

endmodule

// ============================================================================
// xprop_tb.v
// Four-state reset check of the chip's outputs
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  reg        core_clk = 1'b0;
  reg        tnr_clk = 1'b0;
  reg        jtag_tck = 1'b0;
  reg        rst_n = 1'b0;
  reg        jtag_trst_n = 1'b0;
  reg  [7:0] tnr_data = 8'd0;
  reg        tnr_frame = 1'b0;
  reg        jtag_tms = 1'b1;
  reg        jtag_tdi = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg  [1:0] scan_in = 2'b00;
  wire       tnr_agc;
  wire       host_clk;
  wire [3:0] host_data;
  wire       host_frame;
  wire       jtag_tdo;
  wire [1:0] scan_out;
  integer    errors = 0;
  integer    cycle;

  always #4.199 core_clk = ~core_clk;
  always #13.437 tnr_clk = ~tnr_clk;
  always #50 jtag_tck = ~jtag_tck;

  ratingen dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .tnr_clk     (tnr_clk),
    .tnr_data    (tnr_data),
    .tnr_frame   (tnr_frame),
    .tnr_agc     (tnr_agc),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_frame  (host_frame),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Idle tuner frames: strobe on slot 0 of every 50 bytes
  integer slot = 0;
  always @(posedge tnr_clk) begin
    tnr_frame <= (slot == 0);
    tnr_data <= 8'h00;
    slot <= (slot == 49) ? 0 : slot + 1;
  end

  // Outputs checked in every core cycle after the resets have acted
  task check_outputs;
    begin
      if (^{tnr_agc, host_clk, host_data, host_frame, jtag_tdo, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XPROP FAIL t=%0t tnr_agc=%b host_clk=%b host_data=%b host_frame=%b jtag_tdo=%b scan_out=%b",
                   $time, tnr_agc, host_clk, host_data, host_frame, jtag_tdo, scan_out);
      end
    end
  endtask

  initial begin
`ifdef RESET_UNDRIVEN
    rst_n = 1'bx;
`endif
    repeat (20) @(posedge core_clk);
`ifndef RESET_UNDRIVEN
    rst_n = 1'b1;
`endif
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs;
    end
    if (errors == 0)
      $display("XPROP PASS: no unknown output over 4000 core cycles after reset");
    else
      $display("XPROP FAIL: %0d cycles with an unknown output", errors);
    $finish;
  end

endmodule

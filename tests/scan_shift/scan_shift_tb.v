// ============================================================================
// scan_shift_tb.v
// Shift simulation through both scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  reg        core_clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  wire       tnr_agc;
  wire       host_clk;
  wire [3:0] host_data;
  wire       host_frame;
  wire       jtag_tdo;
  integer    length [0:1];
  integer    length0;
  integer    length1;
  integer    cycle;
  integer    chain;
  integer    errors = 0;
  integer    checked = 0;
  reg [63:0] pattern [0:1];
  reg        expected;

  // Scan clock at 25 MHz on the core_clk pad
  always #20 core_clk = ~core_clk;

  ratingen dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .tnr_clk     (1'b0),
    .tnr_data    (8'h00),
    .tnr_frame   (1'b0),
    .tnr_agc     (tnr_agc),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_frame  (host_frame),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bit k of the stream into chain c: a fixed pattern for the first 64 bits, zeros after
  function stream_bit(input integer c, input integer k);
    stream_bit = (k >= 0 && k < 64) ? pattern[c][k] : 1'b0;
  endfunction

  initial begin
    pattern[0] = 64'hA5C3_0FF0_9E37_79B9;
    pattern[1] = 64'h3C96_F00F_6A09_E667;
    if (!$value$plusargs("chain0=%d", length0) || !$value$plusargs("chain1=%d", length1)) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
`ifdef HOLD_SHIFT
    scan_en = 1'b0;
`endif

    // Flush the chains with zeros so that no unknown remains
    for (cycle = 0; cycle < length[0] + 8 && cycle < 20000; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_in = 2'b00;
    end

    // Shift the patterns and compare every output bit with the input delayed by the chain length
    for (cycle = 0; cycle < length[0] + 72; cycle = cycle + 1) begin
      @(negedge core_clk);
      scan_in = {stream_bit(1, cycle), stream_bit(0, cycle)};
      for (chain = 0; chain < 2; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + 64) begin
          expected = stream_bit(chain, cycle - length[chain]);
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 8)
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
          end
        end
      end
    end

    if (errors == 0 && checked == 128)
      $display("SCAN PASS: 64 bits through chain 0 (%0d flip-flops) and chain 1 (%0d flip-flops)", length[0], length[1]);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule

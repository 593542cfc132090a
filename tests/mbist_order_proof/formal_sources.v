// ============================================================================
// formal_sources.v
// Free bit and core clock for the proof
// ============================================================================

// Read with read_verilog -formal, because read_slang has neither $anyseq nor
// $global_clock.

module formal_bit (
  output value
);

  assign value = $anyseq;

endmodule

module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

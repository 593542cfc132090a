// ============================================================================
// jtag_driver.sv
// TAP driver for instruction and data scans
// ============================================================================

`timescale 1ns/1ps

module jtag_driver (
  input  logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo,
  output logic jtag_trst_n
);

  realtime half_period = 50.0;

  // Bits shifted before a stop of three cycles in Pause-IR or Pause-DR, 0 for none
  int pause_after = 0;

  initial begin
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b1;
  end

  // One TCK cycle
  // TMS and TDI change on the falling edge. TDO is sampled shortly before the
  // rising edge, so the result does not depend on which edge the TAP uses.
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(half_period - 2.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tms_reset();
    logic unused;
    for (int i = 0; i < 6; i++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle through Shift-xR back to Run-Test/Idle
  task automatic shift(input logic is_ir, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    if (is_ir) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        idle(3);
        step(1'b1, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
      end
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_ir(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    shift(1'b1, length, data_in, data_out);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule

// ============================================================================
// link_monitor.sv
// Tuner link frames and station controls as seen at the pins
// ============================================================================
`timescale 1ns/1ps
module link_monitor (
  input logic       tnr_clk,
  input logic [7:0] tnr_data,
  input logic       tnr_frame
);
  typedef struct {
    realtime     time_ns;
    logic [15:0] i_value[8];
    logic [15:0] q_value[8];
    logic [3:0]  control[8];
  } frame_t;

  frame_t      frames[$];
  logic [3:0]  control[8];
  logic [7:0]  bytes[50];
  int          slot = -1;
  realtime     strobe_ns = 0.0;
  logic        pending = 1'b0;
  logic [7:0]  pending_bytes[18];

  initial begin
    clear();
  end

  // Register reset state: ST_CTRL 0x000F on every station
  function automatic void clear();
    for (int s = 0; s < 8; s++) begin
      control[s] = 4'hF;
    end
    pending = 1'b0;
    slot = -1;
    frames.delete();
  endfunction

  // CRC-8/SMBUS
  function automatic logic [7:0] crc8(input logic [7:0] packet[18]);
    logic [7:0] crc;
    crc = 8'h00;
    for (int n = 0; n < 17; n++) begin
      crc = crc ^ packet[n];
      for (int b = 0; b < 8; b++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // A valid packet received in one frame applies with the next frame
  function automatic void apply_pending();
    if (!pending) begin
      return;
    end
    for (int w = 0; w < int'(pending_bytes[1]); w++) begin
      logic [7:0] address;
      address = pending_bytes[2 + 3 * w];
      if (address < 8'h08) begin
        control[address[2:0]] = pending_bytes[4 + 3 * w][3:0];
      end
    end
    pending = 1'b0;
  endfunction

  function automatic void close_frame();
    frame_t frame;
    logic [7:0] tail[18];
    if (slot < 31) begin
      return;
    end
    apply_pending();
    frame.time_ns = strobe_ns;
    for (int s = 0; s < 8; s++) begin
      frame.i_value[s] = {bytes[4 * s], bytes[4 * s + 1]};
      frame.q_value[s] = {bytes[4 * s + 2], bytes[4 * s + 3]};
      frame.control[s] = control[s];
    end
    frames.push_back(frame);
    if (slot < 49) begin
      return;
    end
    for (int n = 0; n < 18; n++) begin
      tail[n] = bytes[32 + n];
    end
    if (tail[0] == 8'h5A && tail[1] >= 8'd1 && tail[1] <= 8'd5 && crc8(tail) == tail[17]) begin
      pending = 1'b1;
      pending_bytes = tail;
    end
  endfunction

  always @(posedge tnr_clk) begin
    if (tnr_frame) begin
      close_frame();
      slot = 0;
      strobe_ns = $realtime;
    end else if (slot >= 0 && slot < 49) begin
      slot++;
    end else begin
      close_frame();
      slot = -1;
    end
    if (slot >= 0) begin
      bytes[slot] = tnr_data;
    end
  end
endmodule

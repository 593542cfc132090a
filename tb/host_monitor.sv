// ============================================================================
// host_monitor.sv
// Host output packet collector and checker
// ============================================================================

`timescale 1ns/1ps

module host_monitor (
  input  logic       core_clk,
  input  logic       host_clk,
  input  logic [3:0] host_data,
  input  logic       host_frame,
  input  logic       domain_reset,
  input  logic       restart_window
);

  localparam int DATA_NIBBLES   = 520;
  localparam int STATUS_NIBBLES = 34;

  typedef struct {
    realtime     time_ns;
    logic [7:0]  sequence_number;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    logic [15:0] packet_errors;
    logic [7:0]  lock;
    logic [47:0] gain;
  } status_t;

  typedef struct {
    realtime    time_ns;
    int         station;
    logic [7:0] symbol;
    logic [3:0] nibbles[DATA_NIBBLES];
  } data_t;

  status_t status_q[$];
  data_t   data_q[$];

  int      errors = 0;
  logic    armed = 1'b0;
  int      cut_packets = 0;
  realtime first_rise_ns = -1.0;
  int      first_rise_edge = -1;
  int      expected_sequence = 0;
  realtime last_nibble_ns = -1.0;
  realtime last_rise_ns = -1.0;
  realtime last_fall_ns = -1.0;

  logic [3:0] packet[$];
  int         packet_length = 0;
  realtime    packet_start_ns = 0.0;

  task automatic fail(input string message);
    $display("BENCH FAIL host: %s (at %0.1f ns)", message, $realtime);
    errors++;
  endtask

  // CRC-16/IBM-3740 over nibbles
  function automatic logic [15:0] crc_nibbles(input logic [3:0] nibbles[$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < count; n++) begin
      for (int b = 3; b >= 0; b--) begin
        logic feedback;
        feedback = crc[15] ^ nibbles[n][b];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] field(input logic [3:0] nibbles[$], input int first, input int count);
    logic [63:0] value;
    value = '0;
    for (int n = 0; n < count; n++) begin
      value = {value[59:0], nibbles[first + n]};
    end
    return value[15:0];
  endfunction

  function automatic logic [47:0] field48(input logic [3:0] nibbles[$], input int first);
    logic [47:0] value;
    value = '0;
    for (int n = 0; n < 12; n++) begin
      value = {value[43:0], nibbles[first + n]};
    end
    return value;
  endfunction

  task automatic finish_packet();
    logic [15:0] crc;
    logic [15:0] sent_crc;
    crc = crc_nibbles(packet, packet_length - 4);
    sent_crc = field(packet, packet_length - 4, 4);
    if (crc != sent_crc) begin
      fail($sformatf("packet of type %0d from %0.1f ns has check sequence %04h, expected %04h",
                     packet[0], packet_start_ns, sent_crc, crc));
    end
    if (packet[0] == 4'h2) begin
      status_t status;
      status.time_ns         = packet_start_ns;
      status.sequence_number = 8'(field(packet, 2, 2));
      status.dropped         = field(packet, 4, 4);
      status.frame_errors    = field(packet, 8, 4);
      status.packet_errors   = field(packet, 12, 4);
      status.lock            = 8'(field(packet, 16, 2));
      status.gain            = field48(packet, 18);
      if (packet[1] != 4'h0) begin
        fail($sformatf("status packet at %0.1f ns has nibble 1 = %h", packet_start_ns, packet[1]));
      end
      if (status.sequence_number != expected_sequence[7:0]) begin
        fail($sformatf("status packet at %0.1f ns has sequence %0d, expected %0d", packet_start_ns,
                       status.sequence_number, expected_sequence[7:0]));
      end
      expected_sequence = int'(status.sequence_number) + 1;
      status_q.push_back(status);
    end else begin
      data_t data;
      data.time_ns = packet_start_ns;
      data.station = int'(packet[1]);
      data.symbol  = 8'(field(packet, 2, 2));
      for (int n = 0; n < DATA_NIBBLES; n++) begin
        data.nibbles[n] = packet[n];
      end
      if (packet[1] > 4'd7) begin
        fail($sformatf("data packet at %0.1f ns names station %0d", packet_start_ns, packet[1]));
      end
      data_q.push_back(data);
    end
    packet.delete();
    packet_length = 0;
  endtask

  // Reset and release bookkeeping. Nothing is judged before the first
  // reset, because the pins are undefined until then.
  always @(posedge domain_reset) begin
    armed = 1'b1;
    if (packet_length > 0) begin
      cut_packets++;
    end
    packet.delete();
    packet_length = 0;
    expected_sequence = 0;
    first_rise_ns = -1.0;
    first_rise_edge = -1;
    last_nibble_ns = -1.0;
    last_rise_ns = -1.0;
    last_fall_ns = -1.0;
  end

  // Pin timing, judged on pin changes only
  // Pins are low in reset. Nibbles change one core period after host_clk
  // rises, host_clk is high for four core periods and low for four, or for
  // whole host periods more while a data packet waits for the back end.
  realtime    period_ns = 8.398;
  logic [3:0] last_data = 4'h0;
  logic       last_frame = 1'b0;
  logic       last_clk = 1'b0;

  always @(host_clk or host_data or host_frame) begin
    if (armed && domain_reset) begin
      if (host_clk !== 1'b0 || host_data !== 4'h0 || host_frame !== 1'b0) begin
        fail($sformatf("host pins not low in reset (clk %b data %h frame %b)", host_clk, host_data, host_frame));
      end
    end else if (armed && !restart_window && first_rise_ns >= 0.0) begin
      realtime since_rise;
      since_rise = $realtime - last_rise_ns;
      if (host_clk === 1'b1 && last_clk === 1'b0 && last_fall_ns >= 0.0) begin
        real low_periods;
        real host_periods;
        low_periods = ($realtime - last_fall_ns) / period_ns;
        host_periods = (low_periods - 4.0) / 8.0;
        if (low_periods < 3.5 || host_periods - $floor(host_periods + 0.5) > 0.05 ||
            host_periods - $floor(host_periods + 0.5) < -0.05) begin
          fail($sformatf("host_clk low for %0.2f core periods", low_periods));
        end
      end
      if (host_clk === 1'b0 && last_clk === 1'b1 && last_rise_ns >= 0.0) begin
        if (since_rise < 3.5 * period_ns || since_rise > 4.5 * period_ns) begin
          fail($sformatf("host_clk high for %0.2f core periods", since_rise / period_ns));
        end
      end
      if ((host_data !== last_data || host_frame !== last_frame) && last_rise_ns >= 0.0 &&
          (since_rise < 0.5 * period_ns || since_rise > 1.5 * period_ns)) begin
        fail($sformatf("host_data or host_frame changed %0.2f core periods after host_clk rose",
                       since_rise / period_ns));
      end
    end
    if (!domain_reset && host_clk === 1'b1 && host_clk !== last_clk) begin
      last_rise_ns = $realtime;
    end
    if (!domain_reset && host_clk === 1'b0 && host_clk !== last_clk) begin
      last_fall_ns = $realtime;
    end
    last_clk = host_clk;
    last_data = host_data;
    last_frame = host_frame;
  end

  // First core edge after the release of rst_n
  realtime first_edge_ns = 0.0;

  always @(negedge domain_reset) begin
    @(posedge core_clk);
    first_edge_ns = $realtime;
  end

  // A restart after a memory test shows as a status packet that starts while
  // a data packet was open, because the monitor cannot see the internal reset.
  task automatic restart();
    if (packet_length > 0) begin
      cut_packets++;
    end
    packet.delete();
    packet_length = 0;
    expected_sequence = 0;
    first_rise_ns = -1.0;
    last_rise_ns = -1.0;
    last_fall_ns = -1.0;
  endtask

  // Pin trace for debugging, +trace_ns=<end time>
  realtime trace_ns = 0.0;

  initial begin
    void'($value$plusargs("trace_ns=%f", trace_ns));
  end

  // Nibble capture
  always @(posedge host_clk) begin
    if ($realtime < trace_ns) begin
      $display("[%0.1f ns] host nibble %h frame %b", $realtime, host_data, host_frame);
    end
    if (armed && !domain_reset) begin
      if (restart_window && host_frame === 1'b1 && last_nibble_ns >= 0.0 &&
          $realtime - last_nibble_ns > 8.5 * period_ns) begin
        restart();
        last_nibble_ns = -1.0;
      end
      if (last_nibble_ns >= 0.0 && $realtime - last_nibble_ns > 8.5 * period_ns && first_rise_ns >= 0.0) begin
        if (packet_length == 0 || packet[0] != 4'h1) begin
          fail($sformatf("host_clk paused for %0.1f core periods outside a data packet",
                         ($realtime - last_nibble_ns) / period_ns));
        end
      end
      last_nibble_ns = $realtime;
      if (first_rise_ns < 0.0) begin
        first_rise_ns = $realtime;
        first_rise_edge = int'(($realtime - first_edge_ns) / period_ns + 0.5) + 1;
        if (host_frame !== 1'b1 || host_data !== 4'h2) begin
          fail($sformatf("first nibble after reset is %h with frame %b, expected a status packet", host_data,
                         host_frame));
        end
      end
      if (host_frame === 1'b1) begin
        if (packet_length > 0) begin
          fail($sformatf("host_frame inside a packet of type %0d at nibble %0d", packet[0], packet_length));
          packet.delete();
          packet_length = 0;
        end
        if (host_data != 4'h1 && host_data != 4'h2) begin
          fail($sformatf("packet type %h", host_data));
        end else begin
          packet.push_back(host_data);
          packet_length = 1;
          packet_start_ns = $realtime;
        end
      end else if (packet_length > 0) begin
        packet.push_back(host_data);
        packet_length++;
        if ((packet[0] == 4'h1 && packet_length == DATA_NIBBLES) ||
            (packet[0] == 4'h2 && packet_length == STATUS_NIBBLES)) begin
          finish_packet();
        end
      end else begin
        if (host_data !== 4'h0) begin
          fail($sformatf("idle nibble %h", host_data));
        end
      end
    end
  end

endmodule

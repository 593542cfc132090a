// ============================================================================
// link_driver.sv
// Tuner link byte driver on tnr_data and tnr_frame
// ============================================================================

`timescale 1ns/1ps

module link_driver (
  input  logic       tnr_clk,
  output logic [7:0] tnr_data,
  output logic       tnr_frame
);

  logic [8:0] words[$];
  logic       running = 1'b0;
  logic       auto_fill = 1'b0;
  longint     sent_words = 0;
  longint     sent_strobes = 0;
  int         fill_count = 0;
  int         fill_packet_every = 0;
  realtime    last_strobe_ns = 0.0;

  initial begin
    tnr_data  = 8'h00;
    tnr_frame = 1'b0;
  end

  // Bytes change on the falling edge, half a period before the chip samples
  // them, which is inside the tuner's 17.5 ns output window.
  always @(negedge tnr_clk) begin
    if (running) begin
      if (words.size() == 0 && auto_fill) begin
        push_fill_frame();
      end
      if (words.size() > 0) begin
        {tnr_frame, tnr_data} = words.pop_front();
        sent_words++;
        if (tnr_frame) begin
          sent_strobes++;
          last_strobe_ns = $realtime;
        end
      end else begin
        {tnr_frame, tnr_data} = 9'h000;
      end
    end else begin
      {tnr_frame, tnr_data} = 9'h000;
    end
  end

  task automatic push_word(input logic [8:0] word);
    words.push_back(word);
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      words.push_back(9'h000);
    end
  endtask

  // CRC-8/SMBUS
  function automatic logic [7:0] crc8(input logic [7:0] bytes[18], input int count);
    logic [7:0] crc;
    crc = 8'h00;
    for (int n = 0; n < count; n++) begin
      crc = crc ^ bytes[n];
      for (int b = 0; b < 8; b++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Configuration packet of up to five writes, check byte appended
  function automatic void make_packet(input int count, input logic [7:0] address[5], input logic [15:0] data[5],
                                      output logic [7:0] bytes[18]);
    for (int n = 0; n < 18; n++) begin
      bytes[n] = 8'h00;
    end
    bytes[0] = 8'h5A;
    bytes[1] = count[7:0];
    for (int w = 0; w < 5; w++) begin
      if (w < count) begin
        bytes[2 + 3 * w] = address[w];
        bytes[3 + 3 * w] = data[w][15:8];
        bytes[4 + 3 * w] = data[w][7:0];
      end
    end
    bytes[17] = crc8(bytes, 17);
  endfunction

  function automatic void idle_tail(output logic [7:0] bytes[18]);
    for (int n = 0; n < 18; n++) begin
      bytes[n] = 8'h00;
    end
  endfunction

  // Filler frame with a slow tone on every station and idle tail
  task automatic push_fill_frame();
    logic [31:0] samples[8];
    logic [7:0]  tail[18];
    for (int s = 0; s < 8; s++) begin
      logic [15:0] i_value;
      logic [15:0] q_value;
      i_value = 16'(int'(8000.0 * $cos(0.05 * (fill_count + 7 * s))));
      q_value = 16'(int'(8000.0 * $sin(0.05 * (fill_count + 7 * s))));
      samples[s] = {i_value, q_value};
    end
    if (fill_packet_every > 0 && (fill_count % fill_packet_every) == 0) begin
      logic [7:0]  address[5];
      logic [15:0] data[5];
      address[0] = 8'h50;
      data[0] = 16'h09FF;
      address[1] = 8'h40;
      data[1] = 16'h1208;
      for (int w = 2; w < 5; w++) begin
        address[w] = 8'h00;
        data[w] = 16'h0000;
      end
      make_packet(2, address, data, tail);
    end else begin
      idle_tail(tail);
    end
    push_frame(samples, tail, 50);
    fill_count++;
  endtask

  // One frame of the given length, strobe on slot 0
  task automatic push_frame(input logic [31:0] samples[8], input logic [7:0] tail[18], input int length);
    for (int slot = 0; slot < length; slot++) begin
      logic [7:0] value;
      if (slot < 32) begin
        logic [31:0] sample;
        sample = samples[slot / 4];
        case (slot % 4)
          0:       value = sample[31:24];
          1:       value = sample[23:16];
          2:       value = sample[15:8];
          default: value = sample[7:0];
        endcase
      end else if (slot < 50) begin
        value = tail[slot - 32];
      end else begin
        value = 8'h00;
      end
      words.push_back({slot == 0, value});
    end
  endtask

  task automatic flush();
    words.delete();
  endtask

  function automatic int pending();
    return words.size();
  endfunction

  // Wait until every queued word has been launched
  task automatic drain();
    while (words.size() > 0) begin
      @(posedge tnr_clk);
    end
    @(posedge tnr_clk);
    @(posedge tnr_clk);
  endtask

endmodule

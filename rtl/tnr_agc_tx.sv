// ============================================================================
// tnr_agc_tx.sv
// Gain code handshake and serial word on tnr_agc
// ============================================================================

module tnr_agc_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        tnr_clk,
  input  logic        tnr_rst_n,

  input  logic [47:0] agc_code,
  input  logic        agc_update,
  input  logic        frame_strobe,
  output logic        tnr_agc
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic [47:0] hold;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_core;
  logic        hold_load;
  logic        hold_clk;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  // The holding register only changes once the tuner half has acknowledged the last one
  assign hold_load = agc_update && (request == acknowledge_core);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (hold_load) begin
      request <= !request;
    end
  end

  // Holding register
  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || in_reset),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 48'd0;
    end else begin
      hold <= agc_code;
    end
  end

  // --------------------------------------------------------------------------
  // Tuner half
  // --------------------------------------------------------------------------

  logic        request_tnr;
  logic        take;
  logic [47:0] word;
  logic        word_valid;
  logic        first_bit;
  logic [48:0] serial_word;
  logic [5:0]  bit_index;
  logic        sending;
  logic        tnr_agc_q;

  sync_2ff u_request_sync (
    .clk   (tnr_clk),
    .rst_n (tnr_rst_n),
    .d     (request),
    .q     (request_tnr)
  );

  assign take = frame_strobe && (request_tnr != acknowledge);
  assign first_bit = take ? hold[5] : word[5];

  // Station 0 first, most significant bit first, odd parity last
  for (genvar j = 0; j < 48; j++) begin : g_order
    assign serial_word[j] = word[6 * (j / 6) + 5 - (j % 6)];
  end

  assign serial_word[48] = !(^word);

  always_ff @(posedge tnr_clk or negedge tnr_rst_n) begin
    if (!tnr_rst_n) begin
      acknowledge <= 1'b0;
      word <= 48'd0;
      word_valid <= 1'b0;
      bit_index <= 6'd0;
      sending <= 1'b0;
      tnr_agc_q <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= request_tnr;
        word <= hold;
        word_valid <= 1'b1;
      end

      if (frame_strobe && (take || word_valid)) begin
        tnr_agc_q <= first_bit;
        bit_index <= 6'd1;
        sending <= 1'b1;
      end else if (frame_strobe) begin
        tnr_agc_q <= 1'b0;
        sending <= 1'b0;
      end else if (sending) begin
        tnr_agc_q <= serial_word[bit_index];
        bit_index <= bit_index + 6'd1;
        sending <= (bit_index != 6'd48);
      end else begin
        tnr_agc_q <= 1'b0;
      end
    end
  end

  assign tnr_agc = tnr_agc_q;

endmodule

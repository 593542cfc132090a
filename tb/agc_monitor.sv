// ============================================================================
// agc_monitor.sv
// Gain code word collector on tnr_agc
// ============================================================================

`timescale 1ns/1ps

module agc_monitor (
  input  logic tnr_clk,
  input  logic tnr_frame,
  input  logic tnr_agc,
  input  logic domain_reset,
  input  logic restart_window
);

  typedef struct {
    realtime     time_ns;
    logic [47:0] codes;
  } word_t;

  word_t words[$];

  int          errors = 0;
  logic        armed = 1'b0;
  logic        seen_valid = 1'b0;
  int          slot = -1;
  int          word_bits = 0;
  logic        after_cut = 1'b0;
  logic [48:0] shift;
  logic        agc_sample = 1'b0;
  logic        reset_sample = 1'b0;
  realtime     trace_ns = 0.0;

  initial begin
    void'($value$plusargs("trace_ns=%f", trace_ns));
  end

  task automatic fail(input string message);
    $display("BENCH FAIL agc: %s (at %0.1f ns)", message, $realtime);
    errors++;
  endtask

  // Nothing is judged before the first reset, because the pin is undefined
  // until then
  always @(posedge domain_reset) begin
    armed = 1'b1;
    seen_valid = 1'b0;
    word_bits = 0;
    slot = -1;
  end

  // Word bit j, station j / 6, code bit 5 - j mod 6. A line held low reads
  // as a word without parity, which is the idle line before the first
  // vector has crossed after a reset, or a run of the memory test.
  task automatic close_word();
    if (^shift == 1'b1) begin
      word_t word;
      word.time_ns = $realtime;
      for (int j = 0; j < 48; j++) begin
        word.codes[6 * (j / 6) + 5 - (j % 6)] = shift[j];
      end
      words.push_back(word);
      seen_valid = 1'b1;
    end else if (shift == '0) begin
      if (seen_valid && !restart_window) begin
        fail("tnr_agc low for a whole word after a valid word");
      end
      seen_valid = 1'b0;
    end else if (!restart_window) begin
      fail($sformatf("gain code word %013h has even parity", shift));
    end
    word_bits = 0;
  endtask

  // Sampling point
  // tnr_agc is read at the falling edge, where it is stable, and judged at
  // the next rising edge with the tnr_frame that the chip samples there.
  always @(negedge tnr_clk) begin
    agc_sample = tnr_agc;
    reset_sample = domain_reset;
  end

  // Slot of the byte sampled at this edge, -1 before alignment. Bit j is on
  // the line at the edge that samples slot j + 2, the parity bit at slot 50.
  // A strobe before the parity bit cuts the word, and the line at slot 1
  // after a cut word is not specified.
  always @(posedge tnr_clk) begin
    if ($realtime < trace_ns) begin
      $display("[%0.1f ns] tnr_frame %b, tnr_agc %b after slot %0d", $realtime, tnr_frame, agc_sample, slot);
    end
    if (armed && domain_reset) begin
      if (reset_sample && agc_sample !== 1'b0) begin
        fail("tnr_agc not low in reset");
      end
      slot = -1;
      word_bits = 0;
    end else if (armed) begin
      if (tnr_frame === 1'b1) begin
        if (word_bits == 48) begin
          shift[48] = agc_sample;
          close_word();
          after_cut = 1'b0;
        end else begin
          after_cut = slot >= 0 && slot < 49;
          word_bits = 0;
        end
        slot = 0;
      end else if (slot >= 0) begin
        slot++;
      end

      if (slot >= 2 && slot <= 49) begin
        shift[slot - 2] = agc_sample;
        word_bits = slot - 1;
      end else if (slot == 50) begin
        shift[48] = agc_sample;
        close_word();
      end else if ((slot == 1 && !after_cut) || slot > 50) begin
        if (agc_sample !== 1'b0 && !restart_window) begin
          fail($sformatf("tnr_agc high outside a word (slot %0d)", slot));
        end
      end
    end
  end

endmodule

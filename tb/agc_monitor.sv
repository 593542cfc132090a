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
    int          epoch;
    logic [47:0] codes;
  } word_t;

  word_t words[$];

  int   errors = 0;
  int   epoch = 0;
  int   cut_words = 0;
  int   empty_words = 0;
  logic seen_valid = 1'b0;

  // Slot of the byte that the next rising edge samples, -1 before alignment
  int          slot = -1;
  logic [48:0] shift;
  int          word_bits = 0;
  logic        after_cut = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL agc: %s (at %0.1f ns)", message, $realtime);
    errors++;
  endtask

  always @(posedge domain_reset) begin
    epoch++;
    seen_valid = 1'b0;
    word_bits = 0;
    slot = -1;
  end

  // A word that reads all low is the idle line before the first vector has
  // crossed after a reset, so it is counted and not judged.
  task automatic close_word();
    if (^shift == 1'b1) begin
      word_t word;
      word.time_ns = $realtime;
      word.epoch   = epoch;
      for (int j = 0; j < 48; j++) begin
        word.codes[47 - j] = shift[j];
      end
      words.push_back(word);
      seen_valid = 1'b1;
    end else if (shift == '0) begin
      empty_words++;
      if (seen_valid && restart_window) begin
        epoch++;
        seen_valid = 1'b0;
      end else if (seen_valid) begin
        fail("tnr_agc low for a whole word after a valid word");
      end
    end else if (restart_window) begin
      cut_words++;
    end else begin
      fail($sformatf("gain code word %013h has even parity", shift));
    end
    word_bits = 0;
  endtask

  // Sampling point
  // Both lines are read at the rising edge, before the chip's registers
  // update, which is what the tuner and the chip sample there.
  always @(posedge tnr_clk) begin
    logic agc_sample;
    logic reset_sample;
    agc_sample = tnr_agc;
    reset_sample = domain_reset;
    if (domain_reset) begin
      if (reset_sample && agc_sample !== 1'b0) begin
        fail("tnr_agc not low in reset");
      end
      slot = -1;
      word_bits = 0;
    end else begin
      if (tnr_frame === 1'b1) begin
        if (word_bits == 48) begin
          shift[48] = agc_sample;
          close_word();
          after_cut = 1'b0;
        end else if (slot >= 0 && slot < 49) begin
          cut_words++;
          word_bits = 0;
          after_cut = 1'b1;
        end else begin
          after_cut = 1'b0;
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

  task automatic clear();
    words.delete();
  endtask

endmodule

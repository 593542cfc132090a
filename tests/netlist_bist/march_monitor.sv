// ============================================================================
// march_monitor.sv
// March C- reference sequence at one macro's BIST pins
// ============================================================================

`timescale 1ns/1ps

module march_monitor #(
  parameter        NAME        = "",
  parameter int    WORDS       = 512,
  parameter int    WIDTH       = 64,
  parameter int    BACKGROUNDS = 7
) (
  input wire        clk,
  input wire        selected,
  input wire        bist_en,
  input wire        bist_men,
  input wire        bist_wen,
  input wire        bist_ren,
  input wire [8:0]  bist_addr,
  input wire [63:0] bist_din
);

  int          operations = 0;
  int          writes     = 0;
  int          errors     = 0;
  int          enable_cycles = 0;
  realtime     first_time = 0.0;
  realtime     last_time  = 0.0;

  int          background = 0;
  int          element    = 0;
  int          address    = 0;
  bit          second     = 1'b0;
  bit          finished   = 1'b0;

  logic        write;
  logic        polarity;
  logic [63:0] data;
  logic [63:0] mask;

  assign mask = (WIDTH == 64) ? '1 : 64'h0000_0000_FFFF_FFFF;

  // Bit i of background k is bit k-1 of i
  function automatic logic [63:0] background_word(input int k);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = (k == 0) ? 1'b0 : 1'((i >> (k - 1)) & 1);
    end
    return word;
  endfunction

  // Expected operation in the current step
  always_comb begin
    write    = (element == 0) || second;
    polarity = write ? ((element == 1) || (element == 3)) : ((element == 2) || (element == 4));
    data     = (background_word(background) ^ {64{polarity}}) & mask;
  end

  function automatic bit descending(input int e);
    return (e == 3) || (e == 4);
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MONITOR ERROR %s: %s (background %0d, element %0d, address %03h, at %0.1f ns)", NAME, message,
               background, element, address, $realtime);
    end
  endtask

  // Step through March C- with each operation seen at the pins
  always @(posedge clk) begin
    if (bist_en === 1'b1) begin
      enable_cycles++;
    end
    if (bist_en === 1'b1 && bist_men !== 1'b0) begin
      if (operations == 0) begin
        first_time = $realtime;
      end
      last_time = $realtime;
      operations++;
      if (!selected || finished) begin
        report("operation beyond the March C- sequence");
      end else begin
        if (bist_men !== 1'b1 || bist_wen !== write || bist_ren !== !write) begin
          report($sformatf("MEN %b WEN %b REN %b, expected a %s", bist_men, bist_wen, bist_ren,
                           write ? "write" : "read"));
        end
        if (bist_addr !== 9'(address)) begin
          report($sformatf("address %03h", bist_addr));
        end
        if (write) begin
          writes++;
          if ((bist_din & mask) !== data) begin
            report($sformatf("write data %016h, expected %016h", bist_din & mask, data));
          end
        end

        if ((element == 0) || (element == 5) || second) begin
          second = 1'b0;
          if (address != (descending(element) ? 0 : WORDS - 1)) begin
            address = descending(element) ? address - 1 : address + 1;
          end else if (element != 5) begin
            element++;
            address = descending(element) ? WORDS - 1 : 0;
          end else begin
            element = 0;
            address = 0;
            background++;
            finished = (background == BACKGROUNDS);
          end
        end else begin
          second = 1'b1;
        end
      end
    end
  end

  // Whole sequence seen, ten operations a word in every background
  function automatic int expected_operations();
    return selected ? WORDS * 10 * BACKGROUNDS : 0;
  endfunction

  function automatic bit complete();
    return (errors == 0) && (operations == expected_operations()) && (writes == operations / 2) &&
           (finished == selected);
  endfunction

endmodule

// ============================================================================
// fft_multiplier.sv
// Radix-4 Booth 16 x 16 multiplier in two stages
// ============================================================================

module fft_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  // Each row carries the inverted sign of its partial product above it. The
  // sign extensions sum to the constant -(2^17 + 2^19 + ... + 2^31).
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [31:0] row [10];

  always_comb begin
    logic [16:0] magnitude;
    logic [16:0] selected;
    logic        lower_bit;
    logic        one;
    logic        two;
    logic        negative;
    logic [31:0] negative_bits;

    negative_bits = '0;
    for (int group = 0; group < 8; group++) begin
      lower_bit = (group == 0) ? 1'b0 : multiplier[2 * group - 1];
      one = multiplier[2 * group] ^ lower_bit;
      two = (multiplier[2 * group + 1] && !multiplier[2 * group] && !lower_bit) ||
            (!multiplier[2 * group + 1] && multiplier[2 * group] && lower_bit);
      negative = multiplier[2 * group + 1];
      if (one) begin
        magnitude = {multiplicand[15], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = negative ? ~magnitude : magnitude;
      row[group] = 32'({!selected[16], selected}) << (2 * group);
      negative_bits[2 * group] = negative;
    end
    row[8] = negative_bits;
    row[9] = SIGN_CONSTANT;
  end

  // ==========================================================================
  // Carry-save tree, ten rows to two
  // ==========================================================================

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [31:0] level1 [7];
  logic [31:0] level2 [5];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] level5 [2];

  assign {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
  assign {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
  assign {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
  assign level1[6] = row[9];

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);

  // ==========================================================================
  // Stages
  // ==========================================================================

  logic [31:0] sum_row;
  logic [31:0] carry_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row   <= '0;
      carry_row <= '0;
      product   <= '0;
    end else begin
      sum_row   <= level5[0];
      carry_row <= level5[1];
      product   <= sum_row + carry_row;
    end
  end

endmodule

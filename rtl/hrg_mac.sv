// ============================================================================
// hrg_mac.sv
// One envelope FIR multiply-accumulate lane
// ============================================================================

module hrg_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_sample,
  input  logic signed [15:0] in_coef,
  output logic signed [35:0] acc
);

  // Radix-4 Booth digits: five for the unsigned low byte, four for the signed high byte
  localparam int LOW_DIGITS = 5;
  localparam int HIGH_DIGITS = 4;
  localparam int DIGITS = LOW_DIGITS + HIGH_DIGITS;

  logic [10:0]        low_window;
  logic [8:0]         high_window;
  logic [DIGITS-1:0]  code_negative;
  logic [DIGITS-1:0]  code_single;
  logic [DIGITS-1:0]  code_double;

  logic               operand_valid;
  logic               operand_first;
  logic signed [15:0] operand_sample;
  logic [DIGITS-1:0]  digit_negative;
  logic [DIGITS-1:0]  digit_single;
  logic [DIGITS-1:0]  digit_double;

  logic               product_valid;
  logic               product_first;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [35:0] addend_high;
  logic signed [35:0] addend_low;
  logic signed [35:0] addend_acc;
  logic signed [35:0] csa_sum;
  logic signed [35:0] csa_carry;

  // Sum of Booth rows starting at digit FIRST, modulo 2^24.
  // Each row has its sign bit inverted and the sign extensions fold into one constant.
  function automatic logic [23:0] booth_sum(input logic signed [15:0] sample, input int first, input int count,
                                            input logic [DIGITS-1:0] negative, input logic [DIGITS-1:0] single,
                                            input logic [DIGITS-1:0] double);
    logic [23:0] sum;
    logic [23:0] extension;
    logic [16:0] magnitude;
    logic [16:0] row;
    sum = 24'd0;
    extension = 24'd0;
    for (int i = 0; i < count; i++) begin
      magnitude = single[first+i] ? {sample[15], sample} : (double[first+i] ? {sample, 1'b0} : 17'd0);
      row = negative[first+i] ? ~magnitude : magnitude;
      row[16] = ~row[16];
      sum = sum + (24'(row) << (2 * i)) + (24'(negative[first+i]) << (2 * i));
      extension = extension - (24'd1 << (16 + 2 * i));
    end
    return sum + extension;
  endfunction

  // Booth recoding of the coefficient, each digit from three bits of a window with a zero below its LSB
  assign low_window = {2'b00, in_coef[7:0], 1'b0};
  assign high_window = {in_coef[15:8], 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;

    if (i < LOW_DIGITS) begin : g_low
      assign bits = low_window[2*i +: 3];
    end else begin : g_high
      assign bits = high_window[2*(i-LOW_DIGITS) +: 3];
    end

    assign code_negative[i] = bits[2];
    assign code_single[i] = bits[1] ^ bits[0];
    assign code_double[i] = (bits == 3'b100) || (bits == 3'b011);
  end

  // Operand stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_sample <= 16'sd0;
      digit_negative <= '0;
      digit_single <= '0;
      digit_double <= '0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_sample <= in_sample;
      digit_negative <= code_negative;
      digit_single <= code_single;
      digit_double <= code_double;
    end
  end

  // Stage A: 16 x 8 partial products, low byte unsigned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_low <= booth_sum(operand_sample, 0, LOW_DIGITS, digit_negative, digit_single, digit_double);
      product_high <= booth_sum(operand_sample, LOW_DIGITS, HIGH_DIGITS, digit_negative, digit_single, digit_double);
    end
  end

  // Stage B: combine and accumulate. The two partial products and the
  // accumulator are first reduced to a sum and a carry word by one row of full
  // adders, so that one carry chain remains instead of two in series (the
  // combining add ahead of the accumulating add was the core's longest path at
  // global route). Both partial products are exact in 24 signed bits, so their
  // sign extensions to 36 bits sum to the 32-bit product's.
  assign addend_high = 36'(product_high) <<< 8;
  assign addend_low = 36'(product_low);
  assign addend_acc = product_first ? 36'sd0 : acc;
  assign csa_sum = addend_high ^ addend_low ^ addend_acc;
  assign csa_carry = ((addend_high & addend_low) | (addend_high & addend_acc) | (addend_low & addend_acc)) << 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 36'sd0;
    end else if (product_valid) begin
      acc <= csa_sum + csa_carry;
    end
  end

endmodule

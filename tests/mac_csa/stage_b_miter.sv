// ============================================================================
// stage_b_miter.sv
// Proof obligation for stage B of the envelope FIR MAC lane (hrg_mac)
// ============================================================================
// The reference is the earlier two-adder form: the 32-bit product first, then
// the accumulation. The design form is the carry-save reduction of the RTL;
// check_mac_csa.sh confirms that its five assignments stand verbatim in the
// RTL before the proof. The proof assumes the range of the high partial
// product, which the exhaustive part of the MAC bench establishes.
module stage_b_miter (
  input  logic signed [23:0] product_high,
  input  logic signed [23:0] product_low,
  input  logic               product_first,
  input  logic signed [35:0] acc,
  output logic               ok
);
  logic signed [31:0] product;
  logic signed [35:0] reference_next;
  logic signed [35:0] design_next;
  logic signed [35:0] addend_high;
  logic signed [35:0] addend_low;
  logic signed [35:0] addend_acc;
  logic signed [35:0] csa_sum;
  logic signed [35:0] csa_carry;
  logic               in_range;

  assign product = (32'(product_high) <<< 8) + 32'(product_low);
  assign reference_next = product_first ? 36'(product) : acc + 36'(product);

  // Design form (the lines that the script finds in the RTL)
  assign addend_high = 36'(product_high) <<< 8;
  assign addend_low = 36'(product_low);
  assign addend_acc = product_first ? 36'sd0 : acc;
  assign csa_sum = addend_high ^ addend_low ^ addend_acc;
  assign csa_carry = ((addend_high & addend_low) | (addend_high & addend_acc) | (addend_low & addend_acc)) << 1;
  assign design_next = csa_sum + csa_carry;

  assign in_range = product_high >= -24'sd4194304 && product_high <= 24'sd4194304;
  assign ok = !in_range || reference_next == design_next;
endmodule

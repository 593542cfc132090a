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

  logic               product_valid;
  logic               product_first;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] product;

  // Stage A: two 16 x 8 partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_low <= 24'(in_sample * signed'({1'b0, in_coef[7:0]}));
      product_high <= 24'(in_sample * signed'(in_coef[15:8]));
    end
  end

  // Stage B: combine and accumulate
  assign product = (32'(product_high) <<< 8) + 32'(product_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 36'sd0;
    end else if (product_valid) begin
      acc <= product_first ? 36'(product) : acc + 36'(product);
    end
  end

endmodule

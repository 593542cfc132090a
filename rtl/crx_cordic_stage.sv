// ============================================================================
// crx_cordic_stage.sv
// One CORDIC micro-rotation between registers
// ============================================================================

module crx_cordic_stage #(
  parameter int          SHIFT = 0,
  parameter logic [17:0] ANGLE = 18'd0,
  parameter int          BIAS = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic               in_vector,
  input  logic signed [20:0] in_x,
  input  logic signed [20:0] in_y,
  input  logic [17:0]        in_z,
  output logic               out_valid,
  output logic               out_vector,
  output logic signed [20:0] out_x,
  output logic signed [20:0] out_y,
  output logic [17:0]        out_z
);

  logic               rotation_clk;
  logic               turn;
  logic signed [20:0] y_shifted;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_term;
  logic signed [20:0] x_term;

  // Counter-clockwise turn subtracts y from x and adds x to y
  assign turn = in_vector ? in_y[20] : ~in_z[17];
  assign y_shifted = in_y >>> SHIFT;
  assign x_shifted = in_x >>> SHIFT;
  assign y_term = y_shifted ^ {21{turn}};
  assign x_term = x_shifted ^ {21{~turn}};

  // Valid and vector flags stay on the free clock, since a valid flag behind
  // its own gate could never clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_vector <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_vector <= in_vector;
    end
  end

  // Rotation result
  clk_gate u_rotation_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    out_x <= in_x + y_term + {20'd0, turn} + 21'(BIAS);
    out_y <= in_y + x_term + {20'd0, ~turn} + 21'(BIAS);
    out_z <= in_z + (turn ? -ANGLE : ANGLE);
  end

endmodule

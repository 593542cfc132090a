// ============================================================================
// crx_cordic.sv
// Shared pipelined CORDIC for rotation and vectoring
// ============================================================================

module crx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic               in_vector,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic [17:0]        in_z,
  output logic signed [18:0] out_x,
  output logic signed [18:0] out_y,
  output logic [17:0]        out_z
);

  localparam int STAGES = 16;

  // atan(2^-i) in 2^-18 turn
  function automatic logic [17:0] angle(input int step);
    case (step)
      0:       return 18'd32768;
      1:       return 18'd19344;
      2:       return 18'd10221;
      3:       return 18'd5188;
      4:       return 18'd2604;
      5:       return 18'd1303;
      6:       return 18'd652;
      7:       return 18'd326;
      8:       return 18'd163;
      9:       return 18'd81;
      10:      return 18'd41;
      11:      return 18'd20;
      12:      return 18'd10;
      13:      return 18'd5;
      14:      return 18'd3;
      default: return 18'd1;
    endcase
  endfunction

  logic               operand_clk;
  logic               stage_clk;

  logic               operand_valid;
  logic               operand_vector;
  logic signed [17:0] operand_x;
  logic signed [17:0] operand_y;
  logic [17:0]        operand_z;

  logic signed [20:0] wide_x;
  logic signed [20:0] wide_y;
  logic signed [20:0] neg_x;
  logic signed [20:0] neg_y;
  logic [1:0]         quadrant;
  logic [1:0]         turn;
  logic signed [20:0] pre_x;
  logic signed [20:0] pre_y;
  logic [17:0]        pre_z;

  logic               stage_valid [0:STAGES];
  logic               stage_vector [0:STAGES];
  logic signed [20:0] stage_x [0:STAGES];
  logic signed [20:0] stage_y [0:STAGES];
  logic [17:0]        stage_z [0:STAGES];

  // Operand register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_vector <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_vector <= in_vector;
    end
  end

  clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_x <= in_x;
    operand_y <= in_y;
    operand_z <= in_z;
  end

  // Quadrant pre-rotation
  assign wide_x = {operand_x[17], operand_x, 2'b00};
  assign wide_y = {operand_y[17], operand_y, 2'b00};
  assign neg_x = -wide_x;
  assign neg_y = -wide_y;

  always_comb begin
    if (operand_x[17] == 1'b0 && (operand_x != 18'sd0 || operand_y == 18'sd0) && operand_y[17] == 1'b0) begin
      quadrant = 2'd0;
    end else if (operand_y[17] == 1'b0 && operand_y != 18'sd0) begin
      quadrant = 2'd1;
    end else if (operand_x[17] == 1'b1) begin
      quadrant = 2'd2;
    end else begin
      quadrant = 2'd3;
    end
  end

  // Vectoring turns back by the quadrant, rotation forward by z[17:16]
  assign turn = operand_vector ? -quadrant : operand_z[17:16];

  always_comb begin
    case (turn)
      2'd0: begin
        pre_x = wide_x;
        pre_y = wide_y;
      end
      2'd1: begin
        pre_x = neg_y;
        pre_y = wide_x;
      end
      2'd2: begin
        pre_x = neg_x;
        pre_y = neg_y;
      end
      default: begin
        pre_x = wide_y;
        pre_y = neg_x;
      end
    endcase
  end

  assign pre_z = operand_vector ? {quadrant, 16'd0} : {2'b00, operand_z[15:0]};

  // Pre-rotated operand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_vector[0] <= 1'b0;
    end else begin
      stage_valid[0] <= operand_valid;
      stage_vector[0] <= operand_vector;
    end
  end

  clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_x[0] <= pre_x;
    stage_y[0] <= pre_y;
    stage_z[0] <= pre_z;
  end

  // Micro-rotation stages, the last one adding the rounding bias
  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    crx_cordic_stage #(
      .SHIFT (j),
      .ANGLE (angle(j)),
      .BIAS  ((j == STAGES - 1) ? 2 : 0)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (stage_valid[j]),
      .in_vector   (stage_vector[j]),
      .in_x        (stage_x[j]),
      .in_y        (stage_y[j]),
      .in_z        (stage_z[j]),
      .out_valid   (stage_valid[j+1]),
      .out_vector  (stage_vector[j+1]),
      .out_x       (stage_x[j+1]),
      .out_y       (stage_y[j+1]),
      .out_z       (stage_z[j+1])
    );
  end

  // Result, (v + 2) >>> 2 with the bias from the last stage. Stages hold their
  // value between operations, so the result is only meaningful 18 cycles after
  // its issue.
  assign out_x = stage_x[STAGES][20:2];
  assign out_y = stage_y[STAGES][20:2];
  assign out_z = stage_z[STAGES];

endmodule

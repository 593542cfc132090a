// ============================================================================
// sync_2ff_skew.sv
// Synchronizer whose bits may resolve a cycle late
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample_previous;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] late;

  // Resolution choice per bit and cycle
  for (genvar index = 0; index < WIDTH; index++) begin : g_late
    formal_bit u_late (
      .value (late[index])
    );
  end

  // A late bit takes the sample of the cycle before, so it lags the two-flop
  // path by one cycle at most and never shows an older value after a newer one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_previous <= '0;
      stage1          <= '0;
      q               <= '0;
    end else begin
      sample_previous <= d;
      stage1          <= (late & sample_previous) | (~late & d);
      q               <= stage1;
    end
  end

endmodule

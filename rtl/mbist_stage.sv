// ============================================================================
// mbist_stage.sv
// BIST bus register stage and read select per channel
// ============================================================================

module mbist_stage #(
  parameter int               COUNT  = 4,
  parameter int               FIRST  = 0,
  parameter logic [COUNT-1:0] NARROW = '0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                active,

  input  logic                issue_enable,
  input  logic                issue_men,
  input  logic                issue_wen,
  input  logic [3:0]          issue_macro,
  input  logic [8:0]          issue_address,
  input  logic [2:0]          issue_background,
  input  logic                issue_polarity,

  output logic                bist_en,
  output logic [COUNT-1:0]    bist_men,
  output logic                bist_wen,
  output logic [8:0]          bist_addr,
  output logic [63:0]         bist_din,

  input  logic [COUNT*64-1:0] dout,
  output logic [63:0]         read_data
);

  // Gates also open in reset, so that gated flops take their reset value on a
  // clock edge when the reset starts without a falling edge
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [7:0] INDEX_BIT0 = 8'b1010_1010;
  localparam logic [7:0] INDEX_BIT1 = 8'b1100_1100;
  localparam logic [7:0] INDEX_BIT2 = 8'b1111_0000;

  logic [COUNT-1:0] men_next;
  logic [COUNT-1:0] read_first_q;
  logic [COUNT-1:0] read_second_q;
  logic [2:0]       background_q;
  logic             polarity_q;
  logic [7:0]       low;
  logic [7:0]       high;
  logic             stage_clk;

  // Macro select
  always_comb begin
    for (int index = 0; index < COUNT; index++) begin
      men_next[index] = issue_men & (issue_macro == 4'(FIRST + index));
    end
  end

  // Stage clock, open while the controller runs
  clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (active || in_reset),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  // Command register at the macro pins
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= '0;
      bist_addr    <= '0;
      background_q <= '0;
      polarity_q   <= 1'b0;
    end else begin
      bist_en      <= issue_enable;
      bist_men     <= men_next;
      bist_addr    <= issue_address;
      background_q <= issue_background;
      polarity_q   <= issue_polarity;
    end
  end

  // WEN follows the controller's free-running WEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wen <= 1'b0;
    end else begin
      bist_wen <= issue_wen;
    end
  end

  // Write data
  // Bit i of background k is bit k-1 of i. Backgrounds 1 to 3 depend on the
  // low three bits of i and 4 to 6 on the high three, and at most one half is
  // non-zero, so every data bit is a single XOR of one low and one high term.
  assign low  = {8{polarity_q}} ^ (({8{background_q == 3'd1}} & INDEX_BIT0) | ({8{background_q == 3'd2}} & INDEX_BIT1) |
                                   ({8{background_q == 3'd3}} & INDEX_BIT2));
  assign high = ({8{background_q == 3'd4}} & INDEX_BIT0) | ({8{background_q == 3'd5}} & INDEX_BIT1) |
                ({8{background_q == 3'd6}} & INDEX_BIT2);

  assign bist_din = {8{low}} ^ {{8{high[7]}}, {8{high[6]}}, {8{high[5]}}, {8{high[4]}},
                                {8{high[3]}}, {8{high[2]}}, {8{high[1]}}, {8{high[0]}}};

  // Read select, aligned with the wrapper's capture flops
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first_q  <= '0;
      read_second_q <= '0;
    end else begin
      read_first_q  <= bist_men & {COUNT{~bist_wen}};
      read_second_q <= read_first_q;
    end
  end

  // The selected word goes to the controller's register with no register
  // here, because the capture flop already sits at the macro and one cycle
  // covers the select and the wire back.
  always_comb begin
    read_data = '0;
    for (int index = 0; index < COUNT; index++) begin
      if (read_second_q[index]) begin
        read_data = read_data | (dout[index*64 +: 64] & (NARROW[index] ? 64'h0000_0000_FFFF_FFFF : '1));
      end
    end
  end

endmodule

// ============================================================================
// cfg_regs.sv
// Configuration register file with frame-aligned packet application
// ============================================================================

module cfg_regs #(
  parameter int                       ENV_TAPS   = 49,
  parameter int                       NCOEF      = (ENV_TAPS + 1) / 2,
  parameter logic [8*16-1:0]          FE_RESET   = '0,
  parameter logic [8*16-1:0]          BE_RESET   = '0,
  parameter logic [15:0]              HOST_RESET = 16'h09FF,
  parameter logic [NCOEF*16-1:0]      COEF_RESET = '0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Link FIFO
  input  logic                        link_pkt_valid,
  input  logic [2:0]                  link_pkt_count,
  input  logic [39:0]                 link_pkt_addr,
  input  logic [79:0]                 link_pkt_data,

  // Front end strobes
  input  logic                        round_start,
  input  logic                        apply_fe,
  input  logic                        apply_coef,
  input  logic                        apply_be,

  // Registers
  output logic [8*16-1:0]             st_ctrl,
  output logic [8*16-1:0]             nco_freq,
  output logic [7:0]                  nco_load,
  output logic [8*9-1:0]              sym_pos,
  output logic [7:0]                  sym_load,
  output logic [8*16-1:0]             fe_reg,
  output logic [8*16-1:0]             be_reg,
  output logic [15:0]                 host_ctrl,
  output logic [NCOEF*16-1:0]         coef
);

  // --------------------------------------------------------------------------
  // Register table
  // --------------------------------------------------------------------------

  localparam int NREG = 41 + NCOEF;

  localparam int GROUP_FE = 0;
  localparam int GROUP_COEF = 1;
  localparam int GROUP_BE = 2;

  // Index order: ST_CTRL, NCO_FREQ, SYM_POS, FE_REG, BE_REG, HOST_CTRL, COEF
  function automatic logic [7:0] reg_address(input int r);
    if (r < 40) begin
      return (r < 24) ? 8'(r) : 8'(r + 40);
    end else if (r == 40) begin
      return 8'h50;
    end else begin
      return 8'(128 + r - 41);
    end
  endfunction

  function automatic int reg_group(input int r);
    if ((r >= 16 && r < 24) || (r >= 32 && r < 41)) begin
      return GROUP_BE;
    end else if (r >= 41) begin
      return GROUP_COEF;
    end else begin
      return GROUP_FE;
    end
  endfunction

  function automatic logic [15:0] reg_mask(input int r);
    if (r < 8) begin
      return 16'h000F;
    end else if (r >= 16 && r < 24) begin
      return 16'h01FF;
    end else if (r == 40) begin
      return 16'h1FFF;
    end else begin
      return 16'hFFFF;
    end
  endfunction

  function automatic logic [15:0] reg_reset(input int r);
    if (r < 8) begin
      return 16'h000F;
    end else if (r < 24) begin
      return 16'h0000;
    end else if (r < 32) begin
      return FE_RESET[16 * (r - 24) +: 16];
    end else if (r < 40) begin
      return BE_RESET[16 * (r - 32) +: 16];
    end else if (r == 40) begin
      return HOST_RESET & reg_mask(r);
    end else begin
      return COEF_RESET[16 * (r - 41) +: 16];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Packet latch at round start
  // --------------------------------------------------------------------------

  logic        latch_clk;
  logic        latch_enable;
  logic [2:0]  packet_count;
  logic [39:0] packet_addr;
  logic [79:0] packet_data;

  assign latch_enable = round_start && link_pkt_valid;

  // Gated flops also take the clock in reset, so that they leave it on a clock edge with their reset value
  logic in_reset;

  assign in_reset = !rst_n;

  clk_gate u_latch_gate (
    .clk         (clk),
    .enable      (latch_enable || in_reset),
    .test_enable (test_enable),
    .gclk        (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= 3'd0;
      packet_addr <= 40'd0;
      packet_data <= 80'd0;
    end else begin
      packet_count <= link_pkt_count;
      packet_addr <= link_pkt_addr;
      packet_data <= link_pkt_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write sequencer, one shadow write per cycle in packet order
  // --------------------------------------------------------------------------

  logic        sequence_busy;
  logic [2:0]  sequence_index;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [15:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      sequence_index <= 3'd0;
    end else if (latch_enable) begin
      sequence_busy <= 1'b1;
      sequence_index <= 3'd0;
    end else if (sequence_busy) begin
      sequence_busy <= (sequence_index != 3'd4);
      sequence_index <= sequence_index + 3'd1;
    end
  end

  always_comb begin
    write_addr = 8'd0;
    write_data = 16'd0;
    for (int w = 0; w < 5; w++) begin
      if (sequence_index == 3'(w)) begin
        write_addr = packet_addr[8 * w +: 8];
        write_data = packet_data[16 * w +: 16];
      end
    end
  end

  assign write_valid = sequence_busy && (sequence_index < packet_count);

  // --------------------------------------------------------------------------
  // Shadow and live registers
  // --------------------------------------------------------------------------

  logic [2:0]  apply;
  logic [2:0]  group_dirty;
  logic [2:0]  group_write;
  logic [15:0] live [NREG];
  logic [NREG-1:0] hit;

  assign apply = {apply_be, apply_coef, apply_fe};

  // The shadow equals the live register except for writes not yet applied, so the whole group copies
  for (genvar r = 0; r < NREG; r++) begin : g_reg
    localparam logic [7:0] ADDRESS = reg_address(r);
    localparam int GROUP = reg_group(r);
    localparam logic [15:0] MASK = reg_mask(r);
    localparam logic [15:0] RESET = reg_reset(r);

    logic        shadow_clk;
    logic        live_clk;
    logic [15:0] shadow;
    logic [15:0] value;

    assign hit[r] = write_valid && (write_addr == ADDRESS);

    clk_gate u_shadow_gate (
      .clk         (clk),
      .enable      (hit[r] || in_reset),
      .test_enable (test_enable),
      .gclk        (shadow_clk)
    );

    clk_gate u_live_gate (
      .clk         (clk),
      .enable      ((apply[GROUP] && group_dirty[GROUP]) || in_reset),
      .test_enable (test_enable),
      .gclk        (live_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= RESET;
      end else begin
        shadow <= write_data & MASK;
      end
    end

    always_ff @(posedge live_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET;
      end else begin
        value <= shadow;
      end
    end

    assign live[r] = value;
  end

  always_comb begin
    group_write = 3'd0;
    for (int r = 0; r < NREG; r++) begin
      group_write[reg_group(r)] = group_write[reg_group(r)] | hit[r];
    end
  end

  // A shadow write in the cycle of an apply stays dirty for the next apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_dirty <= 3'd0;
    end else begin
      group_dirty <= group_write | (group_dirty & ~apply);
    end
  end

  // --------------------------------------------------------------------------
  // One-shot strobes
  // --------------------------------------------------------------------------

  logic [7:0] nco_dirty;
  logic [7:0] sym_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_dirty <= 8'd0;
      sym_dirty <= 8'd0;
      nco_load <= 8'd0;
      sym_load <= 8'd0;
    end else begin
      nco_dirty <= hit[15:8] | (nco_dirty & ~{8{apply_fe}});
      sym_dirty <= hit[23:16] | (sym_dirty & ~{8{apply_be}});
      nco_load <= nco_dirty & {8{apply_fe}};
      sym_load <= sym_dirty & {8{apply_be}};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 8; s++) begin : g_station
    assign st_ctrl[16 * s +: 16] = live[s];
    assign nco_freq[16 * s +: 16] = live[8 + s];
    assign sym_pos[9 * s +: 9] = live[16 + s][8:0];
    assign fe_reg[16 * s +: 16] = live[24 + s];
    assign be_reg[16 * s +: 16] = live[32 + s];
  end

  assign host_ctrl = live[40];

  for (genvar i = 0; i < NCOEF; i++) begin : g_coef
    assign coef[16 * i +: 16] = live[41 + i];
  end

endmodule

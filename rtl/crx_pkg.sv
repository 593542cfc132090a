// ============================================================================
// crx_pkg.sv
// Front-end slot offsets and register defaults
// ============================================================================

package crx_pkg;

  // Slot grid
  localparam int SLOT_CYCLES = 19;
  localparam int CORDIC_LATENCY = 10;

  // Job offsets (cycles from the pop)
  localparam int T_R1 = 1;
  localparam int T_DLY_WRITE = 1;
  localparam int T_V = 11;
  localparam int T_ENV_WRITE = 12;
  localparam int T_MAC = 14;
  localparam int T_LOOP = 21;
  localparam int T_AGC_DONE = 24;
  localparam int T_PHASE_READ = 35;
  localparam int T_R2 = 37;
  localparam int T_SAMPLE_READ = 45;
  localparam int T_R3 = 48;
  localparam int T_CIC = 58;
  localparam int T_DEC = 64;

  // Strobes (cycles from round_start)
  localparam int ROUND_APPLY_COEF = 13;
  localparam int ROUND_APPLY_FE = 19;
  localparam int ROUND_APPLY_BE = 61;

  // FE_REG reset words
  localparam logic [15:0] FE_LOOP_RESET = 16'h1208;
  localparam logic [15:0] FE_LOCK_RESET = 16'h0E39;
  localparam logic [15:0] FE_AGC_REF_RESET = 16'h2B63;
  localparam logic [15:0] FE_AGC_CTRL_RESET = 16'h0002;

  localparam logic [8*16-1:0] FE_RESET = {
    16'h0000,
    16'h0000,
    16'h0000,
    16'h0000,
    FE_AGC_CTRL_RESET,
    FE_AGC_REF_RESET,
    FE_LOCK_RESET,
    FE_LOOP_RESET
  };

endpackage

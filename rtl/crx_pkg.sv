// ============================================================================
// crx_pkg.sv
// Front-end slot offsets and register defaults
// ============================================================================

package crx_pkg;

  // Slot grid
  localparam int SLOT_CYCLES = 19;
  localparam int JOB_AGES = 5;

  // Sample count runs modulo 96: 24 ENV words, 48-word delay rings, 16:1 CIC
  localparam int COUNT_MODULUS = 96;
  localparam int ENV_RING = 24;
  localparam int DELAY_RING = 48;

  // Job offsets (cycles from the pop), slot cycle is the offset mod 19
  localparam int T_R1 = 1;
  localparam int T_V = 19;
  localparam int T_ENV_WRITE = 20;
  localparam int T_LOOP = 37;
  localparam int T_AGC_DONE = 40;
  localparam int T_PHASE_READ = 43;
  localparam int T_R2 = 45;
  localparam int T_SAMPLE_READ = 61;
  localparam int T_R3 = 65;
  localparam int T_CIC = 83;

  // Strobes (cycles from round_start)
  localparam int ROUND_APPLY_COEF = 21;
  localparam int ROUND_APPLY_FE = 35;
  localparam int ROUND_APPLY_BE = 93;

  // FE_REG reset words
  localparam logic [15:0] FE_LOOP_RESET = 16'h1208;
  localparam logic [15:0] FE_LOCK_RESET = 16'h1C72;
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

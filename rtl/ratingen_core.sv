// ============================================================================
// ratingen_core.sv
// Core logic of the demodulator
// ============================================================================

module ratingen_core #(
  parameter int ENV_TAPS = 49
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       tnr_clk,
  input  logic [7:0] tnr_data,
  input  logic       tnr_frame,
  output logic       tnr_agc,
  output logic       host_clk,
  output logic [3:0] host_data,
  output logic       host_frame,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  localparam int NCOEF = (ENV_TAPS + 1) / 2;

  // Back-end register reset words
  localparam logic [8*16-1:0] BE_RESET = {16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0074, 16'h6328};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic tnr_clk_mux;
  logic be_clk;
  logic be_busy;

  // Tuner registers move onto the core_clk pad in test mode so that one scan clock shifts every chain
  clk_mux u_tnr_clk_mux (
    .clk0    (tnr_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (tnr_clk_mux)
  );

  clk_gate u_be_clk_gate (
    .clk         (core_clk),
    .enable      (be_busy),
    .test_enable (test_mode),
    .gclk        (be_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic func_hold;
  logic func_rst_in_n;
  logic core_rst_n;
  logic func_rst_n;
  logic tnr_rst_n;
  logic host_rst_n;

  // MBIST ownership holds the functional core, the tuner domain and the host output in reset.
  // The hold is masked in test mode, where the synchronizers pass this input straight through
  // and a hold flop on a chain would otherwise reset the domains in the middle of a shift.
  logic func_hold_active;

  assign func_hold_active = func_hold & ~test_mode;
  assign func_rst_in_n = rst_n & ~func_hold_active;

  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_func_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (func_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (func_rst_n)
  );

  rst_sync u_tnr_rst_sync (
    .clk       (tnr_clk_mux),
    .rst_in_n  (func_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (tnr_rst_n)
  );

  rst_sync u_host_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (func_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================
  // The chains are stitched to these ports by the flow after placement.
  assign scan_out = 2'b00;


  // ==========================================================================
  // Memory ports
  // ==========================================================================
  logic        env_men;
  logic        env_wen;
  logic [7:0]  env_addr;
  logic [63:0] env_din;
  logic [63:0] env_dout;
  logic        env_bist_en;
  logic        env_bist_men;
  logic        env_bist_wen;
  logic [7:0]  env_bist_addr;
  logic [63:0] env_bist_din;

  logic        dly0_men;
  logic        dly0_wen;
  logic [8:0]  dly0_addr;
  logic [31:0] dly0_din;
  logic [31:0] dly0_dout;
  logic        dly0_bist_en;
  logic        dly0_bist_men;
  logic        dly0_bist_wen;
  logic [8:0]  dly0_bist_addr;
  logic [31:0] dly0_bist_din;

  logic        dly1_men;
  logic        dly1_wen;
  logic [8:0]  dly1_addr;
  logic [31:0] dly1_din;
  logic [31:0] dly1_dout;
  logic        dly1_bist_en;
  logic        dly1_bist_men;
  logic        dly1_bist_wen;
  logic [8:0]  dly1_bist_addr;
  logic [31:0] dly1_bist_din;

  logic        fft0_men;
  logic        fft0_wen;
  logic [8:0]  fft0_addr;
  logic [63:0] fft0_din;
  logic [63:0] fft0_dout;
  logic        fft0_bist_en;
  logic        fft0_bist_men;
  logic        fft0_bist_wen;
  logic [8:0]  fft0_bist_addr;
  logic [63:0] fft0_bist_din;

  logic        fft1_men;
  logic        fft1_wen;
  logic [8:0]  fft1_addr;
  logic [63:0] fft1_din;
  logic [63:0] fft1_dout;
  logic        fft1_bist_en;
  logic        fft1_bist_men;
  logic        fft1_bist_wen;
  logic [8:0]  fft1_bist_addr;
  logic [63:0] fft1_bist_din;

  logic        fft2_men;
  logic        fft2_wen;
  logic [8:0]  fft2_addr;
  logic [63:0] fft2_din;
  logic [63:0] fft2_dout;
  logic        fft2_bist_en;
  logic        fft2_bist_men;
  logic        fft2_bist_wen;
  logic [8:0]  fft2_bist_addr;
  logic [63:0] fft2_bist_din;

  logic        fft3_men;
  logic        fft3_wen;
  logic [8:0]  fft3_addr;
  logic [63:0] fft3_din;
  logic [63:0] fft3_dout;
  logic        fft3_bist_en;
  logic        fft3_bist_men;
  logic        fft3_bist_wen;
  logic [8:0]  fft3_bist_addr;
  logic [63:0] fft3_bist_din;

  logic        eq0_men;
  logic        eq0_wen;
  logic [8:0]  eq0_addr;
  logic [63:0] eq0_din;
  logic [63:0] eq0_dout;
  logic        eq0_bist_en;
  logic        eq0_bist_men;
  logic        eq0_bist_wen;
  logic [8:0]  eq0_bist_addr;
  logic [63:0] eq0_bist_din;

  logic        eq1_men;
  logic        eq1_wen;
  logic [8:0]  eq1_addr;
  logic [63:0] eq1_din;
  logic [63:0] eq1_dout;
  logic        eq1_bist_en;
  logic        eq1_bist_men;
  logic        eq1_bist_wen;
  logic [8:0]  eq1_bist_addr;
  logic [63:0] eq1_bist_din;

  logic        eq2_men;
  logic        eq2_wen;
  logic [8:0]  eq2_addr;
  logic [63:0] eq2_din;
  logic [63:0] eq2_dout;
  logic        eq2_bist_en;
  logic        eq2_bist_men;
  logic        eq2_bist_wen;
  logic [8:0]  eq2_bist_addr;
  logic [63:0] eq2_bist_din;

  logic        eq3_men;
  logic        eq3_wen;
  logic [8:0]  eq3_addr;
  logic [63:0] eq3_din;
  logic [63:0] eq3_dout;
  logic        eq3_bist_en;
  logic        eq3_bist_men;
  logic        eq3_bist_wen;
  logic [8:0]  eq3_bist_addr;
  logic [63:0] eq3_bist_din;

  // ==========================================================================
  // Link and configuration
  // ==========================================================================
  logic          frame_strobe;
  logic          link_frame_avail;
  logic [31:0]   link_sample;
  logic          link_pop;
  logic          link_pkt_valid;
  logic [2:0]    link_pkt_count;
  logic [39:0]   link_pkt_addr;
  logic [79:0]   link_pkt_data;
  logic          ev_frame_drop;
  logic          ev_frame_err;
  logic          ev_pkt_err;
  logic          round_start;
  logic          apply_fe;
  logic          apply_coef;
  logic          apply_be;
  logic [127:0]  st_ctrl;
  logic [127:0]  nco_freq;
  logic [7:0]    nco_load;
  logic [71:0]   sym_pos;
  logic [7:0]    sym_load;
  logic [127:0]  fe_reg;
  logic [127:0]  be_reg;
  logic [15:0]   host_ctrl;
  logic [NCOEF*16-1:0] coef;
  logic [47:0]   agc_code;
  logic          agc_update;
  logic [7:0]    st_lock;

  tnr_rx u_tnr_rx (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .tnr_clk          (tnr_clk_mux),
    .tnr_rst_n        (tnr_rst_n),
    .test_enable      (test_mode),
    .tnr_data         (tnr_data),
    .tnr_frame        (tnr_frame),
    .frame_strobe     (frame_strobe),
    .link_frame_avail (link_frame_avail),
    .link_sample      (link_sample),
    .link_pop         (link_pop),
    .link_pkt_valid   (link_pkt_valid),
    .link_pkt_count   (link_pkt_count),
    .link_pkt_addr    (link_pkt_addr),
    .link_pkt_data    (link_pkt_data),
    .ev_frame_drop    (ev_frame_drop),
    .ev_frame_err     (ev_frame_err),
    .ev_pkt_err       (ev_pkt_err)
  );

  tnr_agc_tx u_tnr_agc_tx (
    .clk          (core_clk),
    .rst_n        (func_rst_n),
    .test_enable  (scan_en),
    .tnr_clk      (tnr_clk_mux),
    .tnr_rst_n    (tnr_rst_n),
    .agc_code     (agc_code),
    .agc_update   (agc_update),
    .frame_strobe (frame_strobe),
    .tnr_agc      (tnr_agc)
  );

  cfg_regs #(
    .ENV_TAPS   (ENV_TAPS),
    .FE_RESET   (crx_pkg::FE_RESET),
    .BE_RESET   (BE_RESET),
    .COEF_RESET (hrg_coef_pkg::COEF_RESET)
  ) u_cfg_regs (
    .clk            (core_clk),
    .rst_n          (func_rst_n),
    .test_enable    (test_mode),
    .link_pkt_valid (link_pkt_valid),
    .link_pkt_count (link_pkt_count),
    .link_pkt_addr  (link_pkt_addr),
    .link_pkt_data  (link_pkt_data),
    .round_start    (round_start),
    .apply_fe       (apply_fe),
    .apply_coef     (apply_coef),
    .apply_be       (apply_be),
    .st_ctrl        (st_ctrl),
    .nco_freq       (nco_freq),
    .nco_load       (nco_load),
    .sym_pos        (sym_pos),
    .sym_load       (sym_load),
    .fe_reg         (fe_reg),
    .be_reg         (be_reg),
    .host_ctrl      (host_ctrl),
    .coef           (coef)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic [4:0]    slot_cycle;
  logic [4:0]    job_valid;
  logic [14:0]   job_station;
  logic [34:0]   job_count;
  logic [4:0]    job_wrapped;
  logic [4:0]    job_enable;
  logic [4:0]    job_regen;
  logic [31:0]   head_sample;
  logic [17:0]   head_phase;
  logic [15:0]   env_sample;
  logic          rot_valid;
  logic [17:0]   rot_x;
  logic [17:0]   rot_y;
  logic [17:0]   rot_phase;
  logic [18:0]   cordic_x;
  logic [18:0]   cordic_y;
  logic          dec_valid;
  logic [2:0]    dec_station;
  logic [15:0]   dec_i;
  logic [15:0]   dec_q;
  logic          dec_sym_load;
  logic [8:0]    dec_sym_pos;

  crx u_crx (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .test_enable      (scan_en),
    .link_frame_avail (link_frame_avail),
    .link_sample      (link_sample),
    .link_pop         (link_pop),
    .round_start      (round_start),
    .apply_fe         (apply_fe),
    .apply_coef       (apply_coef),
    .apply_be         (apply_be),
    .st_ctrl          (st_ctrl),
    .nco_freq         (nco_freq),
    .nco_load         (nco_load),
    .fe_reg           (fe_reg),
    .agc_code         (agc_code),
    .agc_update       (agc_update),
    .st_lock          (st_lock),
    .slot_cycle       (slot_cycle),
    .job_valid        (job_valid),
    .job_station      (job_station),
    .job_count        (job_count),
    .job_wrapped      (job_wrapped),
    .job_enable       (job_enable),
    .job_regen        (job_regen),
    .head_sample      (head_sample),
    .head_phase       (head_phase),
    .env_sample       (env_sample),
    .rot_valid        (rot_valid),
    .rot_x            (rot_x),
    .rot_y            (rot_y),
    .rot_phase        (rot_phase),
    .cordic_x         (cordic_x),
    .cordic_y         (cordic_y)
  );

  hrg #(
    .ENV_TAPS (ENV_TAPS)
  ) u_hrg (
    .clk          (core_clk),
    .rst_n        (func_rst_n),
    .test_enable  (scan_en),
    .coef         (coef),
    .sym_pos      (sym_pos),
    .sym_load     (sym_load),
    .dec_valid    (dec_valid),
    .dec_station  (dec_station),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .dec_sym_load (dec_sym_load),
    .dec_sym_pos  (dec_sym_pos),
    .slot_cycle   (slot_cycle),
    .job_valid    (job_valid),
    .job_station  (job_station),
    .job_count    (job_count),
    .job_wrapped  (job_wrapped),
    .job_enable   (job_enable),
    .job_regen    (job_regen),
    .head_sample  (head_sample),
    .head_phase   (head_phase),
    .env_sample   (env_sample),
    .rot_valid    (rot_valid),
    .rot_x        (rot_x),
    .rot_y        (rot_y),
    .rot_phase    (rot_phase),
    .cordic_x     (cordic_x),
    .cordic_y     (cordic_y),
    .env_men      (env_men),
    .env_wen      (env_wen),
    .env_addr     (env_addr),
    .env_din      (env_din),
    .env_dout     (env_dout),
    .dly0_men     (dly0_men),
    .dly0_wen     (dly0_wen),
    .dly0_addr    (dly0_addr),
    .dly0_din     (dly0_din),
    .dly0_dout    (dly0_dout),
    .dly1_men     (dly1_men),
    .dly1_wen     (dly1_wen),
    .dly1_addr    (dly1_addr),
    .dly1_din     (dly1_din),
    .dly1_dout    (dly1_dout)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================
  logic          transform_request;
  logic          transform_write;
  logic [6:0]    transform_address;
  logic [63:0]   transform_wdata;
  logic          equalizer_request;
  logic [6:0]    equalizer_address;
  logic          buffer_stall;
  logic [63:0]   buffer_rdata;
  logic          job_ready;
  logic [2:0]    be_job_station;
  logic [7:0]    be_job_symbol;
  logic [3:0]    be_job_fft_shift;
  logic [2:0]    be_job_mu_h;
  logic [2:0]    be_job_mu_n;
  logic [3:0]    be_job_noise_init;
  logic          be_job_init;
  logic          be_job_train;
  logic [3:0]    be_job_gain;
  logic          be_job_done;
  logic          eq_start;
  logic          carrier_valid;
  logic          carrier_ready;
  logic [31:0]   carrier_y;
  logic [31:0]   carrier_h;
  logic [6:0]    carrier_weight;
  logic          carrier_first;
  logic          carrier_last;
  logic          sb_valid;
  logic          sb_ready;
  logic          sb_first;
  logic          sb_last;
  logic [2:0]    sb_station;
  logic [7:0]    sb_symbol;
  logic [3:0]    sb_nibble;
  logic [15:0]   demap_multiplicand;
  logic [15:0]   demap_multiplier;
  logic [31:0]   product;

  ofdm_buf u_ofdm_buf (
    .clk               (core_clk),
    .rst_n             (func_rst_n),
    .test_enable       (scan_en),
    .dec_valid         (dec_valid),
    .dec_station       (dec_station),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .dec_sym_load      (dec_sym_load),
    .dec_sym_pos       (dec_sym_pos),
    .be_reg            (be_reg),
    .fft0_men          (fft0_men),
    .fft0_wen          (fft0_wen),
    .fft0_addr         (fft0_addr),
    .fft0_din          (fft0_din),
    .fft0_dout         (fft0_dout),
    .fft1_men          (fft1_men),
    .fft1_wen          (fft1_wen),
    .fft1_addr         (fft1_addr),
    .fft1_din          (fft1_din),
    .fft1_dout         (fft1_dout),
    .fft2_men          (fft2_men),
    .fft2_wen          (fft2_wen),
    .fft2_addr         (fft2_addr),
    .fft2_din          (fft2_din),
    .fft2_dout         (fft2_dout),
    .fft3_men          (fft3_men),
    .fft3_wen          (fft3_wen),
    .fft3_addr         (fft3_addr),
    .fft3_din          (fft3_din),
    .fft3_dout         (fft3_dout),
    .transform_request (transform_request),
    .transform_write   (transform_write),
    .transform_address (transform_address),
    .transform_wdata   (transform_wdata),
    .equalizer_request (equalizer_request),
    .equalizer_address (equalizer_address),
    .buffer_stall      (buffer_stall),
    .buffer_rdata      (buffer_rdata),
    .job_valid         (job_ready),
    .job_station       (be_job_station),
    .job_symbol        (be_job_symbol),
    .job_fft_shift     (be_job_fft_shift),
    .job_mu_h          (be_job_mu_h),
    .job_mu_n          (be_job_mu_n),
    .job_noise_init    (be_job_noise_init),
    .job_init          (be_job_init),
    .job_train         (be_job_train),
    .job_gain          (be_job_gain),
    .job_done          (be_job_done),
    .be_busy           (be_busy)
  );

  fft u_fft (
    .clk               (be_clk),
    .rst_n             (func_rst_n),
    .core_clk          (core_clk),
    .be_busy           (be_busy),
    .test_enable       (scan_en),
    .job_valid         (job_ready),
    .job_fft_shift     (be_job_fft_shift),
    .job_done          (be_job_done),
    .buffer_stall      (buffer_stall),
    .buffer_rdata      (buffer_rdata),
    .transform_request (transform_request),
    .transform_write   (transform_write),
    .transform_address (transform_address),
    .transform_wdata   (transform_wdata),
    .eq_start          (eq_start),
    .demap_multiplicand (demap_multiplicand),
    .demap_multiplier  (demap_multiplier),
    .product           (product)
  );

  eq u_eq (
    .clk               (be_clk),
    .rst_n             (func_rst_n),
    .core_clk          (core_clk),
    .be_busy           (be_busy),
    .test_enable       (scan_en),
    .eq_start          (eq_start),
    .job_station       (be_job_station),
    .job_mu_h          (be_job_mu_h),
    .job_mu_n          (be_job_mu_n),
    .job_noise_init    (be_job_noise_init),
    .job_init          (be_job_init),
    .job_train         (be_job_train),
    .buffer_stall      (buffer_stall),
    .buffer_rdata      (buffer_rdata),
    .equalizer_request (equalizer_request),
    .equalizer_address (equalizer_address),
    .eq0_men           (eq0_men),
    .eq0_wen           (eq0_wen),
    .eq0_addr          (eq0_addr),
    .eq0_din           (eq0_din),
    .eq0_dout          (eq0_dout),
    .eq1_men           (eq1_men),
    .eq1_wen           (eq1_wen),
    .eq1_addr          (eq1_addr),
    .eq1_din           (eq1_din),
    .eq1_dout          (eq1_dout),
    .eq2_men           (eq2_men),
    .eq2_wen           (eq2_wen),
    .eq2_addr          (eq2_addr),
    .eq2_din           (eq2_din),
    .eq2_dout          (eq2_dout),
    .eq3_men           (eq3_men),
    .eq3_wen           (eq3_wen),
    .eq3_addr          (eq3_addr),
    .eq3_din           (eq3_din),
    .eq3_dout          (eq3_dout),
    .carrier_valid     (carrier_valid),
    .carrier_ready     (carrier_ready),
    .carrier_y         (carrier_y),
    .carrier_h         (carrier_h),
    .carrier_weight    (carrier_weight),
    .carrier_first     (carrier_first),
    .carrier_last      (carrier_last)
  );

  dmap u_dmap (
    .clk            (be_clk),
    .rst_n          (func_rst_n),
    .core_clk       (core_clk),
    .be_busy        (be_busy),
    .test_enable    (scan_en),
    .carrier_valid  (carrier_valid),
    .carrier_ready  (carrier_ready),
    .carrier_y      (carrier_y),
    .carrier_h      (carrier_h),
    .carrier_weight (carrier_weight),
    .carrier_first  (carrier_first),
    .carrier_last   (carrier_last),
    .job_station    (be_job_station),
    .job_symbol     (be_job_symbol),
    .job_gain       (be_job_gain),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_station     (sb_station),
    .sb_symbol      (sb_symbol),
    .sb_nibble      (sb_nibble),
    .demap_multiplicand (demap_multiplicand),
    .demap_multiplier (demap_multiplier),
    .product        (product),
    .job_done       (be_job_done)
  );

  // ==========================================================================
  // Host output
  // ==========================================================================
  host_tx u_host_tx (
    .clk           (core_clk),
    .rst_n         (host_rst_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_station    (sb_station),
    .sb_symbol     (sb_symbol),
    .sb_nibble     (sb_nibble),
    .ev_frame_drop (ev_frame_drop),
    .ev_frame_err  (ev_frame_err),
    .ev_pkt_err    (ev_pkt_err),
    .st_lock       (st_lock),
    .agc_code      (agc_code),
    .agc_update    (agc_update),
    .host_ctrl     (host_ctrl),
    .host_clk      (host_clk),
    .host_data     (host_data),
    .host_frame    (host_frame)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================
  logic          mbist_request;
  logic          mbist_abort;
  logic [10:0]   mbist_select;
  logic          mbist_quick;
  logic          mbist_acknowledge;
  logic          mbist_done;
  logic          mbist_busy;
  logic          mbist_aborted;
  logic [10:0]   mbist_fail;
  logic          mbist_log_valid;
  logic [3:0]    mbist_log_macro;
  logic [8:0]    mbist_log_address;
  logic [2:0]    mbist_log_background;
  logic [2:0]    mbist_log_element;
  logic          mbist_log_operation;
  logic [63:0]   mbist_log_syndrome;

  jtag_tap u_jtag_tap (
    .jtag_tck             (jtag_tck),
    .jtag_trst_n          (jtag_trst_n),
    .jtag_tms             (jtag_tms),
    .jtag_tdi             (jtag_tdi),
    .jtag_tdo             (jtag_tdo),
    .mbist_request        (mbist_request),
    .mbist_abort          (mbist_abort),
    .mbist_select         (mbist_select),
    .mbist_quick          (mbist_quick),
    .mbist_acknowledge    (mbist_acknowledge),
    .mbist_done           (mbist_done),
    .mbist_busy           (mbist_busy),
    .mbist_aborted        (mbist_aborted),
    .mbist_fail           (mbist_fail),
    .mbist_log_valid      (mbist_log_valid),
    .mbist_log_macro      (mbist_log_macro),
    .mbist_log_address    (mbist_log_address),
    .mbist_log_background (mbist_log_background),
    .mbist_log_element    (mbist_log_element),
    .mbist_log_operation  (mbist_log_operation),
    .mbist_log_syndrome   (mbist_log_syndrome)
  );

  mbist u_mbist (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .mbist_request        (mbist_request),
    .mbist_abort          (mbist_abort),
    .mbist_select         (mbist_select),
    .mbist_quick          (mbist_quick),
    .mbist_acknowledge    (mbist_acknowledge),
    .mbist_done           (mbist_done),
    .mbist_busy           (mbist_busy),
    .mbist_aborted        (mbist_aborted),
    .mbist_fail           (mbist_fail),
    .mbist_log_valid      (mbist_log_valid),
    .mbist_log_macro      (mbist_log_macro),
    .mbist_log_address    (mbist_log_address),
    .mbist_log_background (mbist_log_background),
    .mbist_log_element    (mbist_log_element),
    .mbist_log_operation  (mbist_log_operation),
    .mbist_log_syndrome   (mbist_log_syndrome),
    .func_hold            (func_hold),
    .env_bist_en            (env_bist_en),
    .env_bist_men           (env_bist_men),
    .env_bist_wen           (env_bist_wen),
    .env_bist_addr          (env_bist_addr),
    .env_bist_din           (env_bist_din),
    .env_dout               (env_dout),
    .dly0_bist_en            (dly0_bist_en),
    .dly0_bist_men           (dly0_bist_men),
    .dly0_bist_wen           (dly0_bist_wen),
    .dly0_bist_addr          (dly0_bist_addr),
    .dly0_bist_din           (dly0_bist_din),
    .dly0_dout               (dly0_dout),
    .dly1_bist_en            (dly1_bist_en),
    .dly1_bist_men           (dly1_bist_men),
    .dly1_bist_wen           (dly1_bist_wen),
    .dly1_bist_addr          (dly1_bist_addr),
    .dly1_bist_din           (dly1_bist_din),
    .dly1_dout               (dly1_dout),
    .fft0_bist_en            (fft0_bist_en),
    .fft0_bist_men           (fft0_bist_men),
    .fft0_bist_wen           (fft0_bist_wen),
    .fft0_bist_addr          (fft0_bist_addr),
    .fft0_bist_din           (fft0_bist_din),
    .fft0_dout               (fft0_dout),
    .fft1_bist_en            (fft1_bist_en),
    .fft1_bist_men           (fft1_bist_men),
    .fft1_bist_wen           (fft1_bist_wen),
    .fft1_bist_addr          (fft1_bist_addr),
    .fft1_bist_din           (fft1_bist_din),
    .fft1_dout               (fft1_dout),
    .fft2_bist_en            (fft2_bist_en),
    .fft2_bist_men           (fft2_bist_men),
    .fft2_bist_wen           (fft2_bist_wen),
    .fft2_bist_addr          (fft2_bist_addr),
    .fft2_bist_din           (fft2_bist_din),
    .fft2_dout               (fft2_dout),
    .fft3_bist_en            (fft3_bist_en),
    .fft3_bist_men           (fft3_bist_men),
    .fft3_bist_wen           (fft3_bist_wen),
    .fft3_bist_addr          (fft3_bist_addr),
    .fft3_bist_din           (fft3_bist_din),
    .fft3_dout               (fft3_dout),
    .eq0_bist_en            (eq0_bist_en),
    .eq0_bist_men           (eq0_bist_men),
    .eq0_bist_wen           (eq0_bist_wen),
    .eq0_bist_addr          (eq0_bist_addr),
    .eq0_bist_din           (eq0_bist_din),
    .eq0_dout               (eq0_dout),
    .eq1_bist_en            (eq1_bist_en),
    .eq1_bist_men           (eq1_bist_men),
    .eq1_bist_wen           (eq1_bist_wen),
    .eq1_bist_addr          (eq1_bist_addr),
    .eq1_bist_din           (eq1_bist_din),
    .eq1_dout               (eq1_dout),
    .eq2_bist_en            (eq2_bist_en),
    .eq2_bist_men           (eq2_bist_men),
    .eq2_bist_wen           (eq2_bist_wen),
    .eq2_bist_addr          (eq2_bist_addr),
    .eq2_bist_din           (eq2_bist_din),
    .eq2_dout               (eq2_dout),
    .eq3_bist_en            (eq3_bist_en),
    .eq3_bist_men           (eq3_bist_men),
    .eq3_bist_wen           (eq3_bist_wen),
    .eq3_bist_addr          (eq3_bist_addr),
    .eq3_bist_din           (eq3_bist_din),
    .eq3_dout               (eq3_dout)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  sram_256x64 ENV (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .men       (env_men),
    .wen       (env_wen),
    .addr      (env_addr),
    .din       (env_din),
    .dout      (env_dout),
    .bist_en   (env_bist_en),
    .bist_men  (env_bist_men),
    .bist_wen  (env_bist_wen),
    .bist_addr (env_bist_addr),
    .bist_din  (env_bist_din)
  );

  sram_512x32 DLY0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (dly0_men),
    .wen         (dly0_wen),
    .addr        (dly0_addr),
    .din         (dly0_din),
    .dout        (dly0_dout),
    .bist_en     (dly0_bist_en),
    .bist_men    (dly0_bist_men),
    .bist_wen    (dly0_bist_wen),
    .bist_addr   (dly0_bist_addr),
    .bist_din    (dly0_bist_din)
  );

  sram_512x32 DLY1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (dly1_men),
    .wen         (dly1_wen),
    .addr        (dly1_addr),
    .din         (dly1_din),
    .dout        (dly1_dout),
    .bist_en     (dly1_bist_en),
    .bist_men    (dly1_bist_men),
    .bist_wen    (dly1_bist_wen),
    .bist_addr   (dly1_bist_addr),
    .bist_din    (dly1_bist_din)
  );

  sram_512x64 FFT0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (fft0_men),
    .wen         (fft0_wen),
    .addr        (fft0_addr),
    .din         (fft0_din),
    .dout        (fft0_dout),
    .bist_en     (fft0_bist_en),
    .bist_men    (fft0_bist_men),
    .bist_wen    (fft0_bist_wen),
    .bist_addr   (fft0_bist_addr),
    .bist_din    (fft0_bist_din)
  );

  sram_512x64 FFT1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (fft1_men),
    .wen         (fft1_wen),
    .addr        (fft1_addr),
    .din         (fft1_din),
    .dout        (fft1_dout),
    .bist_en     (fft1_bist_en),
    .bist_men    (fft1_bist_men),
    .bist_wen    (fft1_bist_wen),
    .bist_addr   (fft1_bist_addr),
    .bist_din    (fft1_bist_din)
  );

  sram_512x64 FFT2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (fft2_men),
    .wen         (fft2_wen),
    .addr        (fft2_addr),
    .din         (fft2_din),
    .dout        (fft2_dout),
    .bist_en     (fft2_bist_en),
    .bist_men    (fft2_bist_men),
    .bist_wen    (fft2_bist_wen),
    .bist_addr   (fft2_bist_addr),
    .bist_din    (fft2_bist_din)
  );

  sram_512x64 FFT3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (fft3_men),
    .wen         (fft3_wen),
    .addr        (fft3_addr),
    .din         (fft3_din),
    .dout        (fft3_dout),
    .bist_en     (fft3_bist_en),
    .bist_men    (fft3_bist_men),
    .bist_wen    (fft3_bist_wen),
    .bist_addr   (fft3_bist_addr),
    .bist_din    (fft3_bist_din)
  );

  sram_512x64 EQ0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (eq0_men),
    .wen         (eq0_wen),
    .addr        (eq0_addr),
    .din         (eq0_din),
    .dout        (eq0_dout),
    .bist_en     (eq0_bist_en),
    .bist_men    (eq0_bist_men),
    .bist_wen    (eq0_bist_wen),
    .bist_addr   (eq0_bist_addr),
    .bist_din    (eq0_bist_din)
  );

  sram_512x64 EQ1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (eq1_men),
    .wen         (eq1_wen),
    .addr        (eq1_addr),
    .din         (eq1_din),
    .dout        (eq1_dout),
    .bist_en     (eq1_bist_en),
    .bist_men    (eq1_bist_men),
    .bist_wen    (eq1_bist_wen),
    .bist_addr   (eq1_bist_addr),
    .bist_din    (eq1_bist_din)
  );

  sram_512x64 EQ2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (eq2_men),
    .wen         (eq2_wen),
    .addr        (eq2_addr),
    .din         (eq2_din),
    .dout        (eq2_dout),
    .bist_en     (eq2_bist_en),
    .bist_men    (eq2_bist_men),
    .bist_wen    (eq2_bist_wen),
    .bist_addr   (eq2_bist_addr),
    .bist_din    (eq2_bist_din)
  );

  sram_512x64 EQ3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .men         (eq3_men),
    .wen         (eq3_wen),
    .addr        (eq3_addr),
    .din         (eq3_din),
    .dout        (eq3_dout),
    .bist_en     (eq3_bist_en),
    .bist_men    (eq3_bist_men),
    .bist_wen    (eq3_bist_wen),
    .bist_addr   (eq3_bist_addr),
    .bist_din    (eq3_bist_din)
  );

endmodule

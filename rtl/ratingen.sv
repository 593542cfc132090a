// ============================================================================
// ratingen.sv
// Chip top with the pad ring and the core
// ============================================================================

module ratingen (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       tnr_clk,
  input  wire [7:0] tnr_data,
  input  wire       tnr_frame,
  output wire       tnr_agc,
  output wire       host_clk,
  output wire [3:0] host_data,
  output wire       host_frame,
  input  wire       jtag_tck,
  input  wire       jtag_tms,
  input  wire       jtag_tdi,
  output wire       jtag_tdo,
  input  wire       jtag_trst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);

  // Pad-side nets of the core
  wire       core_clk_core;
  wire       rst_n_core;
  wire       tnr_clk_core;
  wire       tnr_frame_core;
  wire       tnr_agc_core;
  wire       host_clk_core;
  wire       host_frame_core;
  wire       jtag_tck_core;
  wire       jtag_tms_core;
  wire       jtag_tdi_core;
  wire       jtag_tdo_core;
  wire       jtag_trst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [7:0] tnr_data_core;
  wire [3:0] host_data_core;
  wire [1:0] scan_in_core;
  wire [1:0] scan_out_core;

  // Input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_tnr_clk (
    .pad (tnr_clk),
    .p2c (tnr_clk_core)
  );

  sg13g2_IOPadIn u_pad_tnr_frame (
    .pad (tnr_frame),
    .p2c (tnr_frame_core)
  );

  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (jtag_tck_core)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (jtag_tms_core)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (jtag_tdi_core)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (jtag_trst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_tnr_data_0 (
    .pad (tnr_data[0]),
    .p2c (tnr_data_core[0])
  );

  sg13g2_IOPadIn u_pad_tnr_data_1 (
    .pad (tnr_data[1]),
    .p2c (tnr_data_core[1])
  );

  sg13g2_IOPadIn u_pad_tnr_data_2 (
    .pad (tnr_data[2]),
    .p2c (tnr_data_core[2])
  );

  sg13g2_IOPadIn u_pad_tnr_data_3 (
    .pad (tnr_data[3]),
    .p2c (tnr_data_core[3])
  );

  sg13g2_IOPadIn u_pad_tnr_data_4 (
    .pad (tnr_data[4]),
    .p2c (tnr_data_core[4])
  );

  sg13g2_IOPadIn u_pad_tnr_data_5 (
    .pad (tnr_data[5]),
    .p2c (tnr_data_core[5])
  );

  sg13g2_IOPadIn u_pad_tnr_data_6 (
    .pad (tnr_data[6]),
    .p2c (tnr_data_core[6])
  );

  sg13g2_IOPadIn u_pad_tnr_data_7 (
    .pad (tnr_data[7]),
    .p2c (tnr_data_core[7])
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  // Output pads, 30 mA for the 10 pF board load
  sg13g2_IOPadOut30mA u_pad_tnr_agc (
    .c2p (tnr_agc_core),
    .pad (tnr_agc)
  );

  sg13g2_IOPadOut30mA u_pad_host_clk (
    .c2p (host_clk_core),
    .pad (host_clk)
  );

  sg13g2_IOPadOut30mA u_pad_host_frame (
    .c2p (host_frame_core),
    .pad (host_frame)
  );

  sg13g2_IOPadOut30mA u_pad_jtag_tdo (
    .c2p (jtag_tdo_core),
    .pad (jtag_tdo)
  );

  sg13g2_IOPadOut30mA u_pad_host_data_0 (
    .c2p (host_data_core[0]),
    .pad (host_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_1 (
    .c2p (host_data_core[1]),
    .pad (host_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_2 (
    .c2p (host_data_core[2]),
    .pad (host_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_3 (
    .c2p (host_data_core[3]),
    .pad (host_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_0 (
    .c2p (scan_out_core[0]),
    .pad (scan_out[0])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_1 (
    .c2p (scan_out_core[1]),
    .pad (scan_out[1])
  );

  // Core supply pads
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  sg13g2_IOPadVss u_pad_vss_north_0 ();
  sg13g2_IOPadVss u_pad_vss_north_1 ();
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  sg13g2_IOPadVss u_pad_vss_west_0 ();
  sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  sg13g2_IOPadVss u_pad_vss_east_0 ();
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  // I/O supply pads
  sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
  sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

  // Core
  ratingen_core u_core (
    .core_clk    (core_clk_core),
    .rst_n       (rst_n_core),
    .tnr_clk     (tnr_clk_core),
    .tnr_data    (tnr_data_core),
    .tnr_frame   (tnr_frame_core),
    .tnr_agc     (tnr_agc_core),
    .host_clk    (host_clk_core),
    .host_data   (host_data_core),
    .host_frame  (host_frame_core),
    .jtag_tck    (jtag_tck_core),
    .jtag_tms    (jtag_tms_core),
    .jtag_tdi    (jtag_tdi_core),
    .jtag_tdo    (jtag_tdo_core),
    .jtag_trst_n (jtag_trst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .scan_out    (scan_out_core)
  );

endmodule

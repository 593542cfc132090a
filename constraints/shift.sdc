# ============================================================================
# shift.sdc
# Scan mode constraints, shift and capture on scan_clk
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en has no case analysis, so that shift and capture are both timed.
# The clock multiplexers then put the tuner registers on scan_clk as well.
set_case_analysis 1 [get_ports test_mode]

# The TAP is off the chains and its clock is held low during scan.
set_case_analysis 0 [get_ports jtag_tck]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay -clock scan_clk -max 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The tester strobes every output and drives every input on scan_clk in capture.
set_input_delay -clock scan_clk -max 16.0 [get_ports {tnr_data[*] tnr_frame jtag_tms jtag_tdi}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {tnr_data[*] tnr_frame jtag_tms jtag_tdi}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {tnr_agc host_clk host_data[*] host_frame jtag_tdo}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {tnr_agc host_clk host_data[*] host_frame jtag_tdo}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# With test_mode high rst_n reaches every register's reset directly. The
# patterns change it only in capture cycles with no scan_clk edge, so its
# recovery and removal against scan_clk are not timed and only a bound on the
# reset paths is kept. jtag_trst_n resets only the TAP, which is off the chains.
set_max_delay 8.398 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

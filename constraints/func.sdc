# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

set core_period 8.398

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The application ties test_mode low, so the clock multiplexers pass the
# functional clocks and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# The application ties scan_en low, so every scan register takes its D input.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only SCD pins, which a low scan_en deselects, so its value
# is immaterial in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.252 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# host_clk and the host boundary registers
# ----------------------------------------------------------------------------
# host_clk is forwarded to its pin. The boundary registers of host_data and
# host_frame run on the second divider output, one core cycle later, so that
# their data change well after the host samples them.
create_generated_clock -name host_clk -source [get_ports core_clk] -edges {1 9 17} [get_ports host_clk]
create_generated_clock -name host_launch -source [get_ports core_clk] -edges {3 11 19} \
  [get_pins u_core.u_host_tx.u_launch_mux.u_cell/X]
set_clock_uncertainty -setup 2.016 [get_clocks {host_clk host_launch}]
set_clock_uncertainty -hold 0.050 [get_clocks {host_clk host_launch}]

# ----------------------------------------------------------------------------
# tnr_clk
# ----------------------------------------------------------------------------
create_clock -name tnr_clk -period 26.874 [get_ports tnr_clk]
set_clock_uncertainty -setup 0.806 [get_clocks tnr_clk]
set_clock_uncertainty -hold 0.050 [get_clocks tnr_clk]

# ----------------------------------------------------------------------------
# jtag_tck
# ----------------------------------------------------------------------------
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 3.000 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.050 [get_clocks jtag_tck]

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
# Tuner link
# ----------------------------------------------------------------------------
set_input_delay -clock tnr_clk -max 17.5 [get_ports {tnr_data[*] tnr_frame}]
set_input_delay -clock tnr_clk -min 0.0 [get_ports {tnr_data[*] tnr_frame}]
set_output_delay -clock tnr_clk -max 17.5 [get_ports tnr_agc]
set_output_delay -clock tnr_clk -min 0.0 [get_ports tnr_agc]

# ----------------------------------------------------------------------------
# Host output
# ----------------------------------------------------------------------------
set_output_delay -clock host_clk -max 30.0 [get_ports {host_data[*] host_frame}]
set_output_delay -clock host_clk -min 0.0 [get_ports {host_data[*] host_frame}]

# ----------------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------------
set_input_delay -clock jtag_tck -max 40.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The chain ends are functional registers, and nothing outside samples them in
# this mode. They are timed to the pin within the core period.
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every path between the asynchronous clocks passes a synchronizer, a Gray
# pointer or a handshake. Each is bounded to one core period without clock
# latency, and its hold check is removed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tnr_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tnr_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks tnr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tnr_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers
# (rst_n) or with TCK stopped (jtag_trst_n), so only a bound is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

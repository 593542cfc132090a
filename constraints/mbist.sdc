# ============================================================================
# mbist.sdc
# Memory BIST mode constraints, at speed on core_clk
# ============================================================================

set core_period 8.398

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode and scan_en are low as in the application.
set_case_analysis 0 [get_ports test_mode]

# scan_en low deselects every SCD pin.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only SCD pins, which a low scan_en deselects.
set_case_analysis 0 [get_ports {scan_in[*]}]

# MBIST is switched on by its TAP request register.
set_case_analysis 1 [get_pins u_core.u_jtag_tap.request_q_reg/Q]

# MBIST holds the tuner domain and the host output in reset for the whole
# run, so tnr_clk is treated as stopped.
set_case_analysis 0 [get_ports tnr_clk]

# The registers behind tnr_agc, host_clk, host_data and host_frame, and the
# launch clock of the host boundary registers, stay low in that reset.
set_case_analysis 0 [get_pins {u_core.u_tnr_agc_tx.tnr_agc_q_reg/Q u_core.u_host_tx.host_clk_q_reg/Q
  u_core.u_host_tx.launch_clk_q_reg/Q u_core.u_host_tx.host_data_q*_reg/Q u_core.u_host_tx.host_frame_q_reg/Q}]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.252 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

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
# MBIST control and status cross between jtag_tck and core_clk through
# handshakes on synchronizers. Each path is bounded to one core period
# without clock latency, and its hold check is removed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers
# (rst_n) or with TCK stopped (jtag_trst_n), so only a bound is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

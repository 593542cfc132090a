# ============================================================================
# grt.tcl
# Global routing, repair on routed parasitics, antenna diodes
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db cts]
design_settings
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# Metal2 is held back most, since pin access and the followpin vias crowd it
# and a crowded Metal2 slows detailed routing most. Metal2 and Metal4 also
# carry every wire through the corridors between the macros, so they are held
# back less than the stock figures for a design without macro walls.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

set reports $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antennas.txt
global_connect
write_db [stage_db grt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -digits 3 > $reports/grt_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > $reports/grt_hold.txt
report_tns -digits 3 > $reports/grt_summary.txt
report_wns -digits 3 >> $reports/grt_summary.txt
report_worst_slack -max -digits 3 >> $reports/grt_summary.txt
report_worst_slack -min -digits 3 >> $reports/grt_summary.txt
report_design_area >> $reports/grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_summary.txt

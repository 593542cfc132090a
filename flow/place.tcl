# ============================================================================
# place.tcl
# Electrical repair, detailed placement and the placed timing report
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db gpl]
design_settings
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement

# Setup repair stands in for the placer's timing-driven mode, which this
# netlist cannot use. It sizes, swaps and clones only: its own buffering strung
# chains of twenty buffers into the worst paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db [stage_db place]

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_worst_slack -max -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

# Worst setup endpoint of each unit, named by the instance below the core
set worst [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end ./] 1]
  if {![dict exists $worst $unit] || [get_property $path slack] < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
  }
}
set report [open $reports/place_units.txt w]
puts $report [format "%-16s %9s  %s" unit slack_ns "startpoint -> endpoint"]
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}
  }}} [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  puts $report [format "%-16s %9.3f  %s -> %s" $unit $slack $start $end]
}
close $report

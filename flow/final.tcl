# ============================================================================
# final.tcl
# Final database, DEF and routed timing estimate
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db eco]
design_settings

# The repairs' don't-touch marks go, since global_connect passes over marked
# cells (run 17 left the 362 macro output buffers without supply). A net that
# bears an instance's name stops the netlist readers of sign-off, so it is
# renamed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set renamed 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "FINAL nets renamed apart from instances: $renamed"

# Routing keep-outs of the global route stage
set keepouts 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr keepouts
}
puts "FINAL routing keep-outs removed: $keepouts"
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db [stage_db final]
write_def $build_dir/final/$top.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.txt
report_tns -digits 3 > $reports/final_summary.txt
report_wns -digits 3 >> $reports/final_summary.txt
report_worst_slack -max -digits 3 >> $reports/final_summary.txt
report_worst_slack -min -digits 3 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt

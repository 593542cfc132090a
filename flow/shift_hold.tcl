# ============================================================================
# shift_hold.tcl
# Hold repair in the scan shift mode
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db cts_tree]
design_settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# A session holds one mode, so the shift mode gets a stage of its own. In
# shift and capture the tuner registers take scan_clk through their clock
# multiplexer, later than the core registers that feed them, and the tester
# drives every input against the clock at its pin.
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Scan enable delay
# ----------------------------------------------------------------------------
# scan_en reaches every scan flip-flop through its buffer tree sooner than the
# clock does through its own, and every pin would take a hold buffer of its
# own. Delay cells at the pad delay the whole net instead, one at a time until
# the fast corner clears with margin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_pin [[$block findInst u_pad_scan_en] findITerm p2c]
lassign [$pad_pin getAvgXY] found pin_x pin_y
set delay_x [expr {min(max($pin_x, [$core xMin] + 10 * $micron), [$core xMax] - 10 * $micron)}]
set delay_y [expr {min(max($pin_y, [$core yMin] + 10 * $micron), [$core yMax] - 10 * $micron)}]

proc scan_enable_hold {} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
  return [get_property $path slack]
}

set stage 0
while {[scan_enable_hold] < 0.1 && $stage < 12} {
  incr stage
  set net [$pad_pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] scan_en_delay_$stage]
  set delayed [odb::dbNet_create $block scan_en_delayed_$stage]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $delay setLocation $delay_x $delay_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "Scan enable delay cells: %d, hold %.3f ns at the fast corner" $stage [scan_enable_hold]]
detailed_placement
# Hold is repaired to 0.1 ns. A margin of 0.2 ns put 10,208 scan paths
# under it and stopped at the buffer limit (RSZ-0060, run 21), so what the
# routed tree takes from the margin is left to the ECO stage, which repairs
# shift hold on the sign-off extraction.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect
write_db [stage_db cts]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -digits 3 > $build_dir/reports/cts_shift_hold.txt
report_worst_slack -min -digits 3 >> $build_dir/reports/cts_summary.txt

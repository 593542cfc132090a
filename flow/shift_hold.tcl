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
# Scan leg of the host launch clock
# ----------------------------------------------------------------------------
# In the test modes the host data registers take scan_clk through the launch
# clock multiplexer, whose scan input hangs on the spine, ahead of the region
# taps and the trees below them. Sign-off holds the registers on port paths
# within 3% of the scan period (1.2 ns) of their mean arrival; run 21's host
# data registers came 1.29 ns early (u_core.u_host_tx.host_data_q[0]_reg at
# 1.391 ns against a mean of 2.677 ns at the slow corner). A chain of buffers
# ahead of the multiplexer's scan input brings their mean arrival to the mean
# of every register on scan_clk. The functional and MBIST modes select the
# other input, so they do not see the chain.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source [file dirname [info script]]/clock_procs.tcl

proc register_latencies {} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set result [iterm_name $iterm] [pin_latency $pin]
    }
  }
  return $result
}

proc launch_deficit {mux} {
  set latencies [register_latencies]
  set total 0.0
  foreach latency [dict values $latencies] {
    set total [expr {$total + $latency}]
  }
  set mean [expr {$total / [dict size $latencies]}]
  set launch_total 0.0
  set launch_count 0
  foreach iterm [tree_sinks [[$mux findITerm X] getNet]] {
    if {[dict exists $latencies [iterm_name $iterm]]} {
      set launch_total [expr {$launch_total + [dict get $latencies [iterm_name $iterm]]}]
      incr launch_count
    }
  }
  if {$launch_count == 0} {
    error "no register clock pin behind [$mux getName]"
  }
  set launch_mean [expr {$launch_total / $launch_count}]
  puts [format "SHIFT launch registers %d, mean arrival %.3f ns against %.3f ns for all %d" \
    $launch_count [expr {$launch_mean * 1e9}] [expr {$mean * 1e9}] [dict size $latencies]]
  return [expr {$mean - $launch_mean}]
}

set launch_mux [$block findInst u_core.u_host_tx.u_launch_mux.u_cell]
set launch_input [$launch_mux findITerm A1]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "the clock trunk rule is missing from the clock tree database"
}
# A buf_8 stage of the chain adds about 100 ps at the slow corner (16 stages
# added 1.63 ns on run 21's tree)
set stage_delay 100e-12
set launch_stages 0
lassign [$launch_mux getLocation] launch_x launch_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_box [$block getCoreArea]
for {set pass 1} {$pass <= 3} {incr pass} {
  set deficit [launch_deficit $launch_mux]
  set count [expr {int(round($deficit / $stage_delay))}]
  if {$count <= 0} break
  # One buffer a row, stepping away from the multiplexer, as the tap chains do
  set net [$launch_input getNet]
  for {set stage 1} {$stage <= $count} {incr stage} {
    incr launch_stages
    set buffer_x [expr {max([$core_box xMin] + 2 * $micron, $launch_x - (10 + 4 * $launch_stages) * $micron)}]
    set buffer_y [expr {min([$core_box yMax] - 2 * $row_height, $launch_y + $launch_stages * $row_height)}]
    set net [clock_buffer host_launch_scan_delay_$launch_stages sg13g2_buf_8 $net [um $buffer_x] [um $buffer_y]]
    $net setNonDefaultRule $trunk_rule
  }
  $launch_input disconnect
  $launch_input connect $net
  detailed_placement
  estimate_parasitics -placement
}
puts [format "SHIFT launch scan leg: %d delay buffers, %.3f ns short of the mean" $launch_stages \
  [expr {[launch_deficit $launch_mux] * 1e9}]]

# ----------------------------------------------------------------------------
# Scan enable delay
# ----------------------------------------------------------------------------
# scan_en reaches every scan flip-flop through its buffer tree sooner than the
# clock does through its own, and every pin would take a hold buffer of its
# own. Delay cells at the pad delay the whole net instead, one at a time until
# the fast corner clears with margin.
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
# under it and stopped at the buffer limit (RSZ-0060, run 21), and so did
# 0.15 ns on run 33's placement and stitching (5,064 endpoints, 3,181 buffers
# at the limit), so what the routed tree takes from the margin is left to
# the ECO stage, which repairs shift hold on the sign-off extraction.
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

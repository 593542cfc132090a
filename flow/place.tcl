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
# Macro output buffers
# ----------------------------------------------------------------------------
# The SRAM data outputs may drive 64 fF. Repair on placement parasitics left
# their wires up to 270 um long, which sign-off extraction reads 1.1 to 1.4
# times higher, and loads that global placement put behind a macro are reached
# only round it. Run 15 signed off at up to 134.6 fF (FFT2 A_DOUT[37]).
# So every macro output with a load more than 100 um away gets a buffer at
# its pin edge, which detailed placement moves onto the first row outside the
# keep-out. The buffers are don't-touch so that timing repair keeps them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 100.0
set clear [expr {5 * $dbu}]

# Point just outside the macro edge nearest to a pin, in microns
proc edge_point {box x y} {
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $::clear}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $::clear}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $::clear}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $::clear}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance point_x point_y
  return [list [expr {double($point_x) / $::dbu}] [expr {double($point_y) / $::dbu}]]
}

set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far < $reach * $dbu} {
      continue
    }

    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend macro_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [edge_point $box $x $y] -buffer_name macro_out_buf]
  }
}
puts "Macro output buffers: [llength $macro_buffers]"

# ----------------------------------------------------------------------------
# Macro input buffers
# ----------------------------------------------------------------------------
# Run 19 signed off the BIST data inputs of FFT3 at up to 1.025 ns of slew
# (limit 0.595 ns). The repair had put their buffers below the mirrored
# macro, and each wire ran round it to the pins on its top edge. So every
# macro input whose driver lies more than 100 um away gets a buffer of its
# own at its pin edge. These buffers are not marked don't-touch, since the
# electrical repair stops (RSZ-3006) on a net whose load it may not move.
set input_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $reach * $dbu} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [edge_point $box $x $y] -buffer_name macro_in_buf -net_name macro_in_net
    incr input_count
  }
}
puts "Macro input buffers: $input_count"
global_connect
if {[llength $macro_buffers]} {
  set_dont_touch $macro_buffers
}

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
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/place_hold.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_worst_slack -max -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

# Worst setup endpoint of each unit, named by the instance below the core
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5] {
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

# ============================================================================
# gpl.tcl
# Global placement, electrical repair and scan stitching
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db pdn]
design_settings
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Output registers beside their pads
# ----------------------------------------------------------------------------
# The TDO register launches on the falling edge of TCK and the tuner AGC
# register 17.5 ns before the tuner clock edge, each into an output pad that
# takes 5 ns to drive the board's 10 pF, so each is fixed on the row nearest
# its pad before placement.
set block [ord::get_db_block]
set pinned {}
foreach pad {u_pad_jtag_tdo u_pad_tnr_agc} {
  set pad_pin [[$block findInst $pad] findITerm c2p]
  set register [[[$pad_pin getNet] getFirstOutput] getInst]
  lassign [$pad_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0) + abs([$box yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  set box [$nearest getBBox]
  set site_width [[$nearest getSite] getWidth]
  set width [[$register getMaster] getWidth]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $width)}]
  $register setOrient [$nearest getOrient]
  $register setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}] [$box yMin]
  $register setPlacementStatus FIRM
  lappend pinned $register
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer's timing-driven mode stops on an assertion in the timer on this
# netlist, so placement is driven by wire length, and the electrical repair
# follows at once for the timing-driven stages after it.
global_placement -density 0.60 -pad_left 1 -pad_right 1
foreach register $pinned {
  $register setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_electrical

source [file dirname [info script]]/chains.tcl
global_connect

set report [open $build_dir/reports/chains.txt w]
foreach length $chain_lengths {
  puts $report [format "%-28s %8d" "chain [incr chain_index 0]" $length]
  incr chain_index
}
close $report

write_db [stage_db gpl]

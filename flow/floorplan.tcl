# ============================================================================
# floorplan.tcl
# Die, core, pad ring, macro bands and rows
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $build_dir/synth/$top.v
link_design $top
design_settings

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core and die size
# ----------------------------------------------------------------------------
# The core holds the finished cells and the macros at the target
# utilization. Every flip-flop is counted at the area of its scan equivalent,
# because scan replacement follows the floorplan. Repair, hold buffers and the
# clock trees then add to the cell area: 32.2% on release 1.1's final
# database, and 39.1% on release 1.2's run 33 at the route stage (1,451,505
# um2 on 1,043,513 um2), of which 1,467 shift-mode hold buffers took 23,956
# um2. The chains follow the clock groups since (flow/chains.tcl), which
# leaves few scan links between two trees, and the shift hold repair of run
# 33 without about 1,300 of those buffers comes to 37%. The synthesized cells
# are counted at 1.37 times their area.
set utilization 0.53
set cell_growth 1.37
set edge_margin 340.0

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] eq $flop} {
      incr flop_count
    }
  }
}
set scan_growth [expr {[master_area [[ord::get_db] findMaster $scan_flop]] - [master_area [[ord::get_db] findMaster $flop]]}]
set sized_area  [expr {($cell_area + $flop_count * $scan_growth) * $cell_growth + $macro_area}]
set core_side   [expr {sqrt($sized_area / $utilization)}]
set die_side    [expr {ceil($core_side + 2 * $edge_margin)}]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $edge_margin $edge_margin [expr {$die_side - $edge_margin}] [expr {$die_side - $edge_margin}]] \
  -site $site_name

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
source [file dirname [info script]]/pads.tcl

# ----------------------------------------------------------------------------
# Macro bands
# ----------------------------------------------------------------------------
# Bands from north to south, macros from west to east. Pins face the channel
# that holds the logic which reads them: R0 puts them on the south edge, MX on
# the north edge. Band A sits on the north edge of the core, band E on the
# south edge, and every band but C on the east edge.
#
# Macros block Metal1 to Metal4, and Metal4 is the highest vertical signal
# layer, so a band is a wall to north-south wires. A gap of 250 um between the
# macros of a band is the vertical routing corridor through it, beside the
# west strip. Up to 450 nets cross the busiest band east of the strip. Band A
# lies against the north edge of the core, so nothing crosses it, and its
# macros keep 20 um between them.
set bands {
  {R0 ENV DLY0 DLY1}
  {R0 FFT0 FFT1}
  {MX FFT2 FFT3}
  {R0 EQ0 EQ1}
  {MX EQ2 EQ3}
}
set macro_gap  250.0
set edge_band_gap 20.0

# Band C carries the most crossing nets. In run 13 its one corridor filled
# once the repair on the global route had added its buffers, and those nets
# went round through the west strip, so it gets a second corridor between
# FFT3 and the east edge of the core.
set east_corridor(FFT3) 150.0
set macro_halo 40.0

set core     [$block getCoreArea]
set core_x0  [expr {double([$core xMin]) / $micron}]
set core_y0  [expr {double([$core yMin]) / $micron}]
set core_x1  [expr {double([$core xMax]) / $micron}]
set core_y1  [expr {double([$core yMax]) / $micron}]
set site     [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\.([A-Z]+[0-9]*)\.u_sram$} [$inst getName] -> name]} {
    set macro($name) $inst
  }
}

# Part of a 7.2 um gcell (15 Metal2 tracks, from the die origin) that lies
# outside a macro whose 0.26 um pins sit on the edge at y
proc pin_gcell_room {edge orientation} {
  set gcell 7.2
  if {$orientation eq "R0"} {
    set pin_centre [expr {$edge + 0.13}]
    return [expr {$edge - floor($pin_centre / $gcell) * $gcell}]
  }
  set pin_centre [expr {$edge - 0.13}]
  return [expr {(floor($pin_centre / $gcell) + 1) * $gcell - $edge}]
}

# Bands are spread evenly from the north edge of the core to the south edge,
# each on the row grid, so the channels between them are equal to within a
# few rows.
set last [expr {[llength $bands] - 1}]
set corridors {}
set channel [expr {$core_y1 - $core_y0}]
set below ""
for {set index $last} {$index >= 0} {incr index -1} {
  set band [lindex $bands $index]
  set height 0.0
  foreach name [lrange $band 1 end] {
    set height [expr {max($height, double([[$macro($name) getMaster] getHeight]) / $micron)}]
  }
  set room [expr {$core_y1 - $core_y0 - $height}]
  set y [expr {$core_y0 + floor($room * ($last - $index) / $last / $row_height) * $row_height}]

  # Global routing counts a gcell's capacity by the part of it outside any
  # macro, and the pins lie in the gcell that the pin edge crosses. The band
  # moves by a few rows, inside the core, to leave at least 4.3 um of that
  # gcell outside. Band A can move only inwards, so it may go six rows.
  set orientation [lindex $band 0]
  set best_room -1.0
  set moves [expr {$index == 0 ? {0 -1 -2 -3 -4 -5 -6} : {0 -1 1 -2 2 -3 3}}]
  foreach rows $moves {
    set trial [expr {$y + $rows * $row_height}]
    if {$trial < $core_y0 || $trial + $height > $core_y1} {
      continue
    }
    set edge_room [pin_gcell_room [expr {$orientation eq "R0" ? $trial : $trial + $height}] $orientation]
    if {$edge_room > $best_room} {
      set best_room $edge_room
      set best_y $trial
    }
  }
  if {$best_room < 4.3} {
    error "band [lrange $band 1 end]: no row move leaves 4.3 um of the pin gcell outside the macros"
  }
  set y $best_y
  if {$below ne ""} {
    set channel [expr {min($channel, $y - $below)}]
  }
  set below [expr {$y + $height}]

  set east_name [lindex $band end]
  set x [expr {$core_x1 - ([info exists east_corridor($east_name)] ? $east_corridor($east_name) : 0.0)}]
  set east_edge [expr {$x < $core_x1 ? $core_x1 : ""}]
  foreach name [lreverse [lrange $band 1 end]] {
    set width [expr {double([[$macro($name) getMaster] getWidth]) / $micron}]
    set x [expr {$core_x0 + floor(($x - $width - $core_x0) / $site_width) * $site_width}]
    place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation [lindex $band 0] -exact
    $macro($name) setPlacementStatus FIRM
    if {$index > 0 && $east_edge ne ""} {
      lappend corridors [list [expr {$x + $width}] $y $east_edge [expr {$y + $height}]]
    }
    set east_edge $x
    set x [expr {$x - ($index == 0 ? $edge_band_gap : $macro_gap)}]
  }
}

# Keep-out around each macro, which is also its routing channel. Global
# placement ignores cut rows, so the keep-out is also a placement blockage.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20.0
set halo [expr {round($macro_halo * $micron)}]
foreach name [array names macro] {
  set box [$macro($name) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# The corridors between the macros of a band carry the north-south wires
# between the channels. Cells placed in them took the tracks that those wires
# need, and the global route of run 11 spent about 140 congestion iterations
# there, so the corridors are kept free of cells over the band's height and
# its keep-out.
foreach corridor $corridors {
  lassign $corridor x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round($x0 * $micron)}] [expr {round(($y0 - $macro_halo) * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round(($y1 + $macro_halo) * $micron)}]
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole chip. Its loads are
# shared out in name order, which keeps the bits of one register together, to
# tie cells of at most eight loads each, the kit's fanout limit. A macro's
# pins get tie cells of their own, since a tie net is never repaired and must
# stay short. Every register without a reset holds RESET_B high through one.
set tie_count 0
foreach {master port} [concat $tie_low $tie_high] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
    set tie_master [$inst getMaster]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set owner ""
    set members 8
    foreach entry [lsort -index 0 $loads] {
      set iterm [lindex $entry 1]
      set load [$iterm getInst]
      set load_macro [expr {[[$load getMaster] isBlock] ? [$load getName] : ""}]
      if {$members == 8 || $load_macro ne $owner} {
        set tie [odb::dbInst_create $block $tie_master tie_[incr tie_count]]
        set tie_net [odb::dbNet_create $block tie_net_$tie_count]
        [$tie findITerm $port] connect $tie_net
        set members 0
        set owner $load_macro
      }
      $iterm connect $tie_net
      incr members
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-28s %12.0f um2" "cell area (synthesized)" $cell_area]
puts $report [format "%-28s %12d" "flip-flops" $flop_count]
puts $report [format "%-28s %12d" "tie cells" $tie_count]
puts $report [format "%-28s %12.0f um2" "scan growth" [expr {$flop_count * $scan_growth}]]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.1f um" "core side (sized)" $core_side]
puts $report [format "%-28s %12.1f um" "die side" $die_side]
puts $report [format "%-28s %12.1f um" "narrowest channel" $channel]
puts $report [format "%-28s %12.4f" "target utilization" $utilization]
close $report

write_db [stage_db floorplan]

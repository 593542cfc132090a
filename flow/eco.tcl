# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================
# Timing comes from the sign-off extraction of the routed database (SPEF per
# corner in ECO_SPEF), since the flow's own extraction read the worst setup
# path of run 15 1.8 ns better than sign-off. Both corners are loaded and the
# functional constraints read: electrical, setup and hold repair.
#
# Only what changed is placed and routed again. The fill cells come out, cells
# whose master did not change are LOCKED while the new and resized ones are
# legalized, every net whose pins changed or moved loses its wires, and the
# router reroutes those nets from the incremental global route.

source [file dirname [info script]]/setup.tcl

read_db [stage_db route]
design_settings
set ::clock_tree_built 1
read_constraints

# Flow-only: with both corners in one session the host_launch clock gets the
# slow latency up to its divider at the fast corner as well, which shows hold
# misses of about 1.4 ns at the host data flops that sign-off, one corner at a
# time, does not have. Hold repair leaves them alone.
set_false_path -hold -to [get_clocks host_launch]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

foreach corner $corner_names {
  read_spef -corner $corner $::env(ECO_SPEF)/$corner_suffix($corner).spef
}

set reports $build_dir/reports
set block [ord::get_db_block]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc report_eco {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $setup $tns $hold]
  report_checks -path_delay max -group_path_count 10 -digits 3 > $::reports/eco_setup_$label.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $::reports/eco_hold_$label.txt
}

# Pins, masters and places of a net, to find what the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

report_eco before
remove_fillers

array set old_master {}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
}
array set old_signature {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set old_signature([$net getName]) [net_signature $net]
}

# The clock tree stays as built
set frozen_clock {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend frozen_clock $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frozen_clock [$iterm getInst]
    }
  }
}
foreach object $frozen_clock {
  $object setDoNotTouch 1
}

# Repair
global_route -start_incremental
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_buffer_percent 2
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2

foreach object $frozen_clock {
  $object setDoNotTouch 0
}

# Legalize the new and resized cells around the others
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[info exists old_master($name)] && $old_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
puts "ECO: $changed new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute what changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists old_signature($name)] || $old_signature($name) ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to reroute"
global_route -end_incremental -allow_congestion
report_eco repaired

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -verbose 1
write_db [stage_db eco_route]

# Antennas, as in the route stage. On run 15 the detailed route after the
# first round stopped with DRT-0352 (congested guides), since the incremental
# global route allows congestion, and the stage ended without its database.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.txt]
  puts "ECO antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -verbose 1
}
filler_placement $fill_masters
global_connect
write_db [stage_db eco]

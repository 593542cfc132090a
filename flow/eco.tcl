# ============================================================================
# eco.tcl
# Timing and antenna ECO on the routed database
# ============================================================================
# Timing comes from the sign-off extraction of the routed database (SPEF per
# corner in ECO_SPEF), since the flow's own extraction read the worst setup
# path of run 15 1.8 ns better than sign-off. The shift-mode session before
# this one has placed its hold buffers and unrouted their nets.
#
# Only what changed is placed and routed again. Cells whose master did not
# change are LOCKED while the new and resized ones are legalized, every net
# whose pins changed or moved loses its wires, and the router reroutes those
# nets from the incremental global route.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/antenna_procs.tcl

read_db [stage_db eco_shift]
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

set channel [open $build_dir/eco_shift/unrouted.txt]
set unrouted_before [split [string trim [read $channel]] \n]
close $channel

report_eco before
set old_masters [masters]
set old_signatures [signatures]

# ----------------------------------------------------------------------------
# Antenna gates
# ----------------------------------------------------------------------------
# Gates of the pins over the ratio take a larger drive (flow/antenna_procs.tcl)
set violations [check_antennas -report_file $reports/eco_antennas_routed.txt]
puts "ECO antennas on the routed database: $violations nets over the ratio"
set upsized [upsize_antenna_gates $reports/eco_antennas_routed.txt ECO]

# ----------------------------------------------------------------------------
# Need of repair
# ----------------------------------------------------------------------------
# The stage changes the routed database only where the sign-off extraction
# shows a miss: a shift hold repair in the session before, an antenna,
# negative setup or hold slack, or a slew, capacitance or fanout limit as
# sign-off counts them (electrical_misses). With none, the database passes on
# unchanged and no net is rerouted, since the reroute is what breaks the
# trunk rule's spacing (run 20's ECO).
set channel [open $build_dir/eco_shift/changed.txt]
set shift_changed [string trim [read $channel]]
close $channel
set misses [dict create \
  shift_hold_repair $shift_changed \
  antennas $violations \
  antenna_gates $upsized \
  setup [expr {[sta::worst_slack -max] < 0.0}] \
  hold [expr {[sta::worst_slack -min] < 0.0}] \
  electrical [electrical_misses $reports/eco_electrical.txt]]
puts "ECO misses on the sign-off extraction: $misses"
set repair 0
dict for {kind count} $misses {
  if {$count != 0} {
    set repair 1
  }
}
if {!$repair} {
  puts "ECO nothing to repair: the routed database passes on unchanged"
  write_db [stage_db eco]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set frozen [clock_objects]
foreach object $frozen {
  $object setDoNotTouch 1
}
puts "ECO clock nets and cells held: [llength $frozen]"

# Electrical repair holds the limits that sign-off judges, the Liberty limits
# with the SRAM inputs' 0.595 ns among them, and not the flow's own 0.5 ns
# rule. With that rule, the ECO of run 20 changed 479 nets and left the
# router 8,344 violations after its first pass.
# Each repair runs only for its own kind of miss, so that an antenna gate
# alone changes only its own nets.
routing_capacity
global_route -start_incremental
check_corners repair
if {[dict get $misses electrical] > 0} {
  puts "ECO slew drivers upsized: [upsize_slew_drivers $reports/eco_electrical.txt]"
  set left [electrical_misses $reports/eco_electrical_upsized.txt]
  puts "ECO electrical misses after the drivers: $left"
  if {$left > 0} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
  }
}
# Setup is repaired by sizing alone, timed on the routed wires
# (size_setup_paths in flow/eco_procs.tcl). On run 24 the buffering moves of
# repair_timing stopped the stage (RSZ-0074), since they build their trees
# from global routes that a routed database read afresh holds only in part,
# and its sizing and pin swaps are timed without the changed nets' wires.
# The target covers the reroute: the rerouted nets of run 24's path took
# 0.05 ns (every other wire given back) and 0.096 ns (held-net reroute).
if {[dict get $misses setup]} {
  set sized [size_setup_paths 0.10 0.03 100]
  puts "ECO setup sizing: $sized cells resized"
}
if {[dict get $misses hold]} {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
}

foreach object $frozen {
  $object setDoNotTouch 0
}
restore_clock_sinks $old_masters
# Endpoints that sizing left under its target take useful skew, with the
# clock tree stage's floor for the paths that their registers launch
# (skew_out in flow/cts.tcl) and sign-off's clock pin slew limit of 0.15 ns,
# which sign-off holds at the typical corner, held here at slow and fast
set skewed {}
if {[dict get $misses setup]} {
  set skewed [skew_setup_endpoints 0.10 0.03 1.5 0.15]
}
set skewed_nets [skewed_clock_nets $skewed]
puts "ECO useful skew: [llength $skewed] stages given delay cells, clock nets to reroute: $skewed_nets"
report_eco repaired
# The shift session leaves the fill cells in when it has nothing to repair
remove_fillers
legalize_changes $old_masters

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The changed nets are routed in a scratch session in which every other net
# is held as a special net (reroute_held in flow/eco_procs.tcl), so that the
# router cannot move a neighbour or a clock trunk; their new wires are then
# copied into this database. The clock nets' wires are compared before and
# after, and a changed one that the scratch session did not release stops
# the stage.
set clock_before [clock_wires]
destroy_changed_wires $old_signatures $skewed_nets
global_route -end_incremental -allow_congestion
set released [reroute_held route $unrouted_before]
set touched {}
dict for {name wire} [clock_wires] {
  if {![dict exists $clock_before $name] || [dict get $clock_before $name] ne $wire} {
    lappend touched $name
  }
}
set unexpected {}
foreach name $touched {
  if {$name ni $released && $name ni $skewed_nets} {
    lappend unexpected $name
  }
}
if {[llength $unexpected] > 0} {
  error "ECO reroute changed the wires of [llength $unexpected] clock nets that it did not release: [lrange $unexpected 0 9]"
}
puts "ECO held nets released to the router: [llength $released] $released"
puts "ECO clock nets whose wires the reroute changed: [llength $touched] $touched"
write_db [stage_db eco_route]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# As in the route stage, and checked once more after the last repair
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.txt]
  puts "ECO antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  set round_signatures [signatures]
  set round_masters [masters]
  global_route -start_incremental
  repair_antennas_routed 1
  legalize_changes $round_masters
  foreach name [changed_nets $round_signatures] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  reroute_held antenna_$round $unrouted_before
}
set violations [check_antennas -report_file $reports/eco_antennas_final.txt]
puts "ECO antennas at the end: $violations nets over the ratio"

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
set open_nets {}
foreach name [unrouted_nets] {
  if {$name ni $unrouted_before} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "ECO left [llength $open_nets] nets without wires: [lrange $open_nets 0 9]"
}

filler_placement $fill_masters
global_connect
write_db [stage_db eco]

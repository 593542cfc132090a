# ============================================================================
# cts.tcl
# Clock trees, port budgets after the tree, setup and hold repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db place]
design_settings
read_constraints

# Macros block Metal1 to Metal4, so clock nets held to Metal2 to Metal4 run
# in the channels and the west strip and never cross a macro. Metal5 over the
# macros stays with the supply straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Tuner clock multiplexer
# ----------------------------------------------------------------------------
# Placement pulls the multiplexer toward the core clock pad, its shift-mode
# input. In run 13 it sat about a millimetre from the tuner clock pad and
# drove the 0.15 pF wire to the tree's root itself, which cost 1.26 ns of the
# 3.5 ns insertion budget in the pad's output and the multiplexer. It is
# fixed at the core edge beside the pad's core-side pin, and a strong driver
# beside it takes the wire to the root.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad_pin [[$block findInst u_pad_tnr_clk] findITerm p2c]
set clock_mux [$block findInst u_core.u_tnr_clk_mux.u_cell]
set pad_y [[$pad_pin getBBox] yCenter]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y <= $pad_y && $pad_y < $row_y + [[$row getSite] getHeight]} {
    break
  }
}
set site_width [[$row getSite] getWidth]
set mux_x [expr {$row_x + 4 * $site_width}]
$clock_mux setOrient [$row getOrient]
$clock_mux setLocation $mux_x $row_y
$clock_mux setPlacementStatus FIRM

# The driver is a pair of inverters, since the tree builder leaves a net
# alone that a buffer already drives (CTS-0105).
set mux_net [[$clock_mux findITerm X] getNet]
set x [expr {$mux_x + [[$clock_mux getMaster] getWidth]}]
foreach {name master} {tnr_clk_pad_inverter sg13g2_inv_4 tnr_clk_pad_driver sg13g2_inv_16} {
  set x [expr {$x + 2 * $site_width}]
  set inverter($name) [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inverter($name) setOrient [$row getOrient]
  $inverter($name) setLocation $x $row_y
  $inverter($name) setPlacementStatus FIRM
  set x [expr {$x + [[$inverter($name) getMaster] getWidth]}]
}
set mux_drive [odb::dbNet_create $block tnr_clk_mux_drive]
set inverted  [odb::dbNet_create $block tnr_clk_inverted]
[$clock_mux findITerm X] disconnect
[$clock_mux findITerm X] connect $mux_drive
[$inverter(tnr_clk_pad_inverter) findITerm A] connect $mux_drive
[$inverter(tnr_clk_pad_inverter) findITerm Y] connect $inverted
[$inverter(tnr_clk_pad_driver) findITerm A] connect $inverted
[$inverter(tnr_clk_pad_driver) findITerm Y] connect $mux_net
foreach net [list $mux_drive $inverted $mux_net] {
  $net setSigType CLOCK
}
global_connect
detailed_placement
puts "CTS tuner clock multiplexer at [$clock_mux getLocation], driver at [$inverter(tnr_clk_pad_driver) getLocation]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Root buffers of gated trees
# ----------------------------------------------------------------------------
# The tree builder puts the root buffer of a gated tree at the centre of its
# sinks, so the clock gate, the weakest cell of the tree, drove the wire to
# it: 0.75 ns with a 0.97 ns slew in run 13. Each root buffer that is the
# only load of a clock gate is moved beside the gate.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match clkbuf_* [$root getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  $root setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
  incr moved
}
puts "CTS root buffers moved beside their clock gates: $moved"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired with 50 ps of margin at the fast corner. The session holds
# both corners, so a divided clock carries the slow latency up to its divider
# at the fast corner as well, which repairs a little more than sign-off needs.
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Double-width trunks
# ----------------------------------------------------------------------------
# Every clock net that drives no register or macro clock pin, from the pads
# down to the last buffers above the leaves, takes twice the minimum width
# and spacing.
create_ndr -name clock_trunk -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
set trunk_count 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      set leaf 1
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$db_net getName]
    incr trunk_count
  }
}

# The net from the tuner clock pad to its multiplexer carries no clock type,
# so the nets behind both clock pads are taken from the pads.
foreach pad {u_pad_core_clk u_pad_tnr_clk} {
  set pad_net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  if {[$pad_net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$pad_net getName]
    incr trunk_count
  }
}
puts "CTS trunk nets on the double-width rule: $trunk_count"

global_connect
write_db [stage_db cts]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_checks -corner slow -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
report_tns -digits 3 > $reports/cts_summary.txt
report_wns -digits 3 >> $reports/cts_summary.txt
report_worst_slack -max -digits 3 >> $reports/cts_summary.txt
report_worst_slack -min -digits 3 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

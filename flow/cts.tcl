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

# ============================================================================
# grt.tcl
# Global routing, repair on routed parasitics, antenna diodes
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db cts]
design_settings
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# ----------------------------------------------------------------------------
# Metal5 keep-out over the macros
# ----------------------------------------------------------------------------
# The clock layer range binds only nets that drive clock buffers. Runs 21 to
# 23 routed the leaf net of the top band's SRAM clock pins on Metal5 along the
# pin row, up to 0.5 um inside the ENV, DLY0 and DLY1 outlines. Metal5 over
# the macros belongs to the straps, so routing is kept off it there. Run 23
# had only 23 Metal5 signal shapes over macros (6 nets). The final stage
# removes the keep-out before the layout is written.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $metal5 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

routing_capacity

# The route of run 11 needed 39 of the 50 extra iterations to settle the
# overflow at the band C corridor (1 h 40 min), so the route is saved before
# anything else, and overflow that is left is reported, not fatal.
# GRT_ITERATIONS sets a shorter trial, whose overflow detailed routing then
# meets.
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 50}]
set reports $build_dir/reports
global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $reports/grt_congestion.rpt -verbose
write_db [stage_db grt_route]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# In run 11 the incremental route after repair stopped with GRT-0183 (heap
# underflow) on a trunk net with the double-width rule, after legalization had
# moved clock buffers and so sent their nets back to the router. The cells on
# the trunk nets are locked while the repair runs, so the trunks keep their
# route and their rule, and only nets whose pins the repair moves are routed
# again.
set block [ord::get_db_block]
set locked {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
puts "GRT cells locked on trunk nets: [llength $locked]"

# Setup is repaired with 0.3 ns of margin: sign-off extraction of run 15 read
# its worst endpoints 0.3 to 0.5 ns worse than the flow's estimates. Hold
# takes 0.1 ns, since run 17 signed off two configuration register paths at
# -0.012 ns after a repair to 0.05 ns here.
# The host_launch hold misses of a two-corner session are left alone here too,
# as in the clock tree and ECO stages.
set_false_path -hold -to [get_clocks host_launch]
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_buffering
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $reports/grt_incremental_congestion.rpt

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db [stage_db grt_repair]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antennas.txt
global_connect
write_db [stage_db grt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/grt_hold.txt
report_tns -digits 3 > $reports/grt_summary.txt
report_wns -digits 3 >> $reports/grt_summary.txt
report_worst_slack -max -digits 3 >> $reports/grt_summary.txt
report_worst_slack -min -digits 3 >> $reports/grt_summary.txt
report_design_area >> $reports/grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_summary.txt

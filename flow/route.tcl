# ============================================================================
# route.tcl
# Fill cells, detailed routing and antenna repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db grt]
design_settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# Fill cells go in before the router, so that it sees their rails. Decap
# cells are left out, because they break Metal1 spacing in the kit's rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set reports $build_dir/reports
# The iterations are capped, because the global route arrives with overflow.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 \
  -drc_report_iter_step 10 -verbose 1

# Diodes added after detailed routing cost one more incremental pass each.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/route_antennas_$round.txt]
  puts "ROUTE antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
}
global_connect
write_db [stage_db route]

# ============================================================================
# route.tcl
# Fill cells, detailed routing and antenna repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antenna_procs.tcl

read_db [stage_db grt]
design_settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# Fill cells go in before the router, so that it sees their rails. Decap
# cells are left out, because they break Metal1 spacing in the kit's rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set reports $build_dir/reports
# The iterations are capped to bound the run. Run 13 ended its 30 iterations
# with 7 violations after about 2 h 30 min on 8 threads.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 \
  -drc_report_iter_step 10 -verbose 1
write_db [stage_db route_drt]

# Diodes added after detailed routing cost one more incremental pass each.
# The fill cells leave no free site, so they come out for the diodes and go
# back in after: in run 13 the diodes could not be legalized (DPL-0036) and
# the stage ended without its database. Run 21's three rounds took 24 nets
# to 2 and then 1 (net1095 at a ratio of 263.55), so up to five are run; a
# round with no net over the ratio ends the loop.
for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas -report_file $reports/route_antennas_$round.txt]
  puts "ROUTE antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  # Gates are not upsized here. In run 41's third round two buf_2 gates took
  # buf_8, and the legalization beside them moved cells whose wires the
  # incremental route never rejoined (DRT-0206 on seven nets). The ECO stage
  # upsizes the gates of nets still over the ratio and reroutes what moved.
  repair_antennas_routed 3
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
}

# The last round's repair is checked too, which runs 19 and 20 left to
# sign-off. Nets still over the ratio go to the ECO stage.
set violations [check_antennas -report_file $reports/route_antennas_final.txt]
puts "ROUTE antennas at the end: $violations nets over the ratio"
global_connect
write_db [stage_db route]

# ============================================================================
# gpl.tcl
# Global placement, electrical repair and scan stitching
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db pdn]
design_settings
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The placer's timing-driven mode stops on an assertion in the timer on this
# netlist, so placement is driven by wire length, and the electrical repair
# follows at once for the timing-driven stages after it.
global_placement -density 0.60 -pad_left 1 -pad_right 1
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

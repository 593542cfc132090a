# ============================================================================
# eco_shift.tcl
# Shift-mode hold ECO on the routed database
# ============================================================================
# The shift mode gets a session of its own ahead of the functional ECO, since
# a second mode in one session (read_sdc -mode, define_scene) left the
# functional scenes without timing in this OpenROAD. Hold buffers are placed
# here and their nets unrouted; the functional session routes them with its
# own changes.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_procs.tcl

read_db [stage_db route]
design_settings
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

foreach corner $corner_names {
  read_spef -corner $corner $::env(ECO_SPEF)/$corner_suffix($corner).spef
}

set reports $build_dir/reports
report_eco shift_before

# Nets that the routed database leaves without wires, for the open-net check
# of the functional session
file mkdir $build_dir/eco_shift
set channel [open $build_dir/eco_shift/unrouted.txt w]
puts $channel [join [unrouted_nets] \n]
close $channel

# With shift hold met on the sign-off extraction, the routed database passes
# on unchanged and the functional session knows that no net was unrouted.
set shift_hold [sta::worst_slack -min]
set channel [open $build_dir/eco_shift/changed.txt w]
if {$shift_hold >= 0.0} {
  puts $channel 0
  close $channel
  puts [format "ECO shift: hold %.3f ns met on the sign-off extraction, nothing to repair" $shift_hold]
  write_db [stage_db eco_shift]
  exit
}
puts $channel 1
close $channel

remove_fillers
set old_masters [masters]
set old_signatures [signatures]

set frozen [clock_objects]
foreach object $frozen {
  $object setDoNotTouch 1
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
foreach object $frozen {
  $object setDoNotTouch 0
}
restore_clock_sinks $old_masters
report_eco shift_repaired

legalize_changes $old_masters
destroy_changed_wires $old_signatures
write_db [stage_db eco_shift]

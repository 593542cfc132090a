# ============================================================================
# views.tcl
# Hand-off views of the final layout, one corner a session
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db final]
design_settings
set ::clock_tree_built 1
read_constraints

set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

# The Liberty view is written with this corner alone loaded, because with two
# corners in one session the fast view takes the slow clock-to-output.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/$top.$corner_suffix($corner).spef
write_timing_model -library_name ${top}_$corner_suffix($corner) $views/$top.$corner_suffix($corner).lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
  write_verilog $views/$top.v
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_sdc -no_timestamp $views/$top.sdc
}

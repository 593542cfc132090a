# ============================================================================
# board_timing.tcl
# Port slacks of one corner for the board timing table
# ============================================================================
#
# Usage: BOARD_ODB=DATABASE BOARD_SIGNOFF=FOLDER VIEW_CORNER=slow|typ|fast
#        BOARD_MODE=func|shift openroad -no_init -no_splash -exit scripts/board_timing.tcl
# One corner a session, on the sign-off command's extraction of that corner.

set root [file normalize [file dirname [info script]]/..]
cd $root

# Typical views beside the kit's two stage corners
set corner_suffix(typ) {typ_1p20V_25C}
set io_suffix(typ)     {typ_1p2V_3p3V_25C}
set sram_suffix(typ)   {typ_1p20V_25C}
source flow/kit.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(BOARD_MODE)

# Port groups: name, direction, ports
set groups(func) {
  {tnr_in     input  {tnr_data[*] tnr_frame}}
  {tnr_agc    output {tnr_agc}}
  {host       output {host_data[*] host_frame}}
  {jtag_in    input  {jtag_tms jtag_tdi}}
  {jtag_tdo   output {jtag_tdo}}
  {scan_out   output {scan_out[*]}}
}
set groups(shift) {
  {scan_in    input  {scan_in[*] scan_en}}
  {shift_in   input  {tnr_data[*] tnr_frame jtag_tms jtag_tdi}}
  {scan_out   output {scan_out[*]}}
  {shift_out  output {tnr_agc host_clk host_data[*] host_frame jtag_tdo}}
}

if {[catch {
  define_corners $corner
  read_liberty -corner $corner $stdcell_lib($corner)
  read_liberty -corner $corner $io_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_view $master lib $corner]
  }
  read_db [file normalize $::env(BOARD_ODB)]

  set spef [file normalize $::env(BOARD_SIGNOFF)]/parasitics/$corner_suffix($corner).spef
  if {![file isfile $spef]} {
    error "no extraction $spef"
  }
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  foreach group $groups($mode) {
    lassign $group name direction patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "no port matches $patterns"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach kind {max min} {
      set paths [find_timing_paths $side $ports -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no $kind path $side $patterns"
      }
      puts [format "BOARD %s %s %s %.3f" $corner $name $kind [get_property [lindex $paths 0] slack]]
    }
  }

  # Edge of each output pad into the board load, slower of rise and fall
  if {$mode eq "func"} {
    foreach port [get_ports -filter "direction == output" *] {
      set drivers [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "[get_full_name $port] has [llength $drivers] drivers"
      }
      set edge [expr {max([get_property $drivers slew_max_rise], [get_property $drivers slew_max_fall])}]
      puts [format "EDGE %s %s %s %.3f" $corner [get_full_name $port] [get_full_name $drivers] $edge]
    }
  }
} message]} {
  puts "BOARD ERROR $message"
  exit 1
}

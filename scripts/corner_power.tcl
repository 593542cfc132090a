# ============================================================================
# corner_power.tcl
# Workload power on the sign-off activity at one corner
# ============================================================================

# The sign-off power group's folder gives the database, extraction, port
# loads and the activity of the workload window. Only the libraries change
# with VIEW_CORNER, so typ repeats the sign-off figure and fast gives the
# same activity at 1.32 V.
set root [file normalize [file dirname [info script]]/..]
set power_dir [file normalize $::env(POWER_DIR)]
set result    [file normalize $::env(POWER_RESULT)]
cd $root

# Sign-off inputs
set script [open $power_dir/power.tcl]
set text [read $script]
close $script
foreach key {odb spef annotate} {
  if {![regexp "set ::so::$key \"(\[^\"\]+)\"" $text -> path] || ![file exists $path]} {
    puts "CORNER_POWER FAIL: no $key in $power_dir/power.tcl"
    exit 2
  }
  set input($key) $path
}

# Libraries of the corner, typical beside the kit's two stage corners
set corner_suffix(typ) {typ_1p20V_25C}
set io_suffix(typ)     {typ_1p2V_3p3V_25C}
set sram_suffix(typ)   {typ_1p20V_25C}
set voltage(typ)       1.20
set voltage(fast)      1.32
source flow/kit.tcl
set corner $::env(VIEW_CORNER)
if {![info exists voltage($corner)]} {
  puts "CORNER_POWER FAIL: unknown corner $corner"
  exit 2
}
read_liberty $stdcell_lib($corner)
read_liberty $io_lib($corner)

# The kit's macro Liberty gives the A_CLK to A_DOUT arc as rising_edge, and
# the power engine then leaves the loads of A_DOUT without the annotated
# activity. The arc is read as combinational, as the sign-off power group
# reads it, from a copy in the build folder.
set copies [file dirname $result]/corner_power_$corner
file mkdir $copies
foreach master $macro_masters {
  set handle [open [macro_view $master lib $corner]]
  set liberty [read $handle]
  close $handle
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $liberty {timing_type : combinational ;} liberty] != 1} {
    puts "CORNER_POWER FAIL: $master has no single rising_edge arc"
    exit 2
  }
  set copy $copies/$master.lib
  set handle [open $copy w]
  puts -nonewline $handle $liberty
  close $handle
  read_liberty $copy
}

# Database, extraction and activity
read_db $input(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $input(spef)] 1]
read_spef $input(spef)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $input(annotate)

# Groups in mW, and pins that kept a default activity
set total 0.0
set pad 0.0
set macro 0.0
set pins 0
set default_pins 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr default_pins
      }
    }
  }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $watts}]
  if {[string match sg13g2_IOPad* $cell] || [string match sg13g2_Corner* $cell] || [string match sg13g2_Filler* $cell]} {
    set pad [expr {$pad + $watts}]
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set macro [expr {$macro + $watts}]
  }
}
if {$pins == 0 || $default_pins > 0.05 * $pins} {
  puts "CORNER_POWER FAIL: $default_pins of $pins pins without the workload's activity"
  exit 1
}
set core [expr {$total - $pad}]
set line [format "pins %d default %d corner %s voltage %.2f total_mw %.3f pad_mw %.3f macro_mw %.3f core_mw %.3f core_ma %.2f" \
  $pins $default_pins $corner $voltage($corner) [expr {$total * 1e3}] [expr {$pad * 1e3}] [expr {$macro * 1e3}] [expr {$core * 1e3}] \
  [expr {$core / $voltage($corner) * 1e3}]]
set out [open $result w]
puts $out $line
close $out
puts "CORNER_POWER $line"

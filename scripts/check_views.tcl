# ============================================================================
# check_views.tcl
# Hand-off views read back in OpenSTA and OpenROAD
# ============================================================================

set part  $::env(VIEWS_PART)
set views $::env(VIEWS_DIR)
set top   $::env(VIEWS_TOP)
set out   $::env(VIEWS_OUT)

proc fail {message} {
  puts "VIEWS FAIL $::part: $message"
  exit 1
}

proc write_list {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Netlist with the kit's libraries of one corner
proc read_design {} {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::views/$::top.v
  link_design $::top
}

# Arcs that the functional constraints give the chip's ports, as from, to and
# role. host_data and host_frame are launched on the divided clock and have
# none (see the hand-off notes).
set required_arcs {
  {-        core_clk    {min clock tree path}}
  {-        core_clk    {max clock tree path}}
  {-        tnr_clk     {min clock tree path}}
  {-        tnr_clk     {max clock tree path}}
  {-        jtag_tck    {min clock tree path}}
  {-        jtag_tck    {max clock tree path}}
  {tnr_clk  tnr_data*   setup}
  {tnr_clk  tnr_data*   hold}
  {tnr_clk  tnr_frame   setup}
  {tnr_clk  tnr_frame   hold}
  {tnr_clk  tnr_agc     {Reg Clk to Q}}
  {jtag_tck jtag_tms    setup}
  {jtag_tck jtag_tms    hold}
  {jtag_tck jtag_tdi    setup}
  {jtag_tck jtag_tdi    hold}
  {jtag_tck jtag_tdo    {Reg Clk to Q}}
  {jtag_tck jtag_trst_n setup}
  {core_clk rst_n       setup}
  {core_clk scan_out*   {Reg Clk to Q}}
  {core_clk host_clk    {Reg Clk to Q}}
}

if {[catch {

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {$part eq "netlist"} {
  read_design
  set ports {}
  foreach port [get_ports *] {
    lappend ports "[get_full_name $port] [get_property $port direction]"
  }
  write_list $out/netlist_ports.txt [lsort $ports]
  set masters {}
  foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
  }
  set pads 0
  dict for {master count} $masters {
    if {[string match sg13g2_IOPad* $master]} {
      incr pads $count
    }
  }
  write_list $out/netlist_masters.txt [lmap {master count} $masters {list $master $count}]
  puts "VIEWS netlist: [llength [get_cells *]] instances, $pads pad cells, [llength $ports] ports"
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
if {$part eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  set file $views/$top.$corner.lib
  read_liberty $file

  set library [sta::find_liberty ${top}_$corner]
  if {$library eq "NULL"} {
    fail "$file holds no library ${top}_$corner"
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL"} {
    fail "library ${top}_$corner has no cell $top"
  }

  # Nominal conditions against the corner name (slow_1p08V_125C)
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {^[a-z]+_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $corner -> whole fraction minus degrees
  set voltage $whole.$fraction
  set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal_voltage] || $nominal_voltage != $voltage} {
    fail "nominal voltage [expr {[info exists nominal_voltage] ? $nominal_voltage : {missing}}], $voltage V expected"
  }
  if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_temperature] || $nominal_temperature != $temperature} {
    fail "nominal temperature [expr {[info exists nominal_temperature] ? $nominal_temperature : {missing}}], $temperature C expected"
  }

  # Ports, with the buses' bits
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    set name [$port name]
    if {[$port is_bus]} {
      regexp {\[([0-9]+):([0-9]+)\]$} [$port bus_name] -> msb lsb
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports "[[$members next] name] $direction"
      }
      $members finish
    } else {
      lappend declarations "  $direction $name;"
      lappend ports "$name $direction"
    }
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  write_list $out/liberty_ports_$corner.txt [lsort $ports]

  # Arcs
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
    lappend arcs [list $from_name [$to name] [$arc_set role]]
    if {$from ne "NULL" && [sta::liberty_port_direction $from] eq "output"} {
      fail "arc from the output $from_name to [$to name]"
    }
  }
  foreach required $required_arcs {
    lassign $required from to role
    set found 0
    foreach arc $arcs {
      if {[lindex $arc 0] eq $from && [string match $to [lindex $arc 1]] && [lindex $arc 2] eq $role} {
        incr found
      }
    }
    if {$found == 0} {
      fail "no $role arc from $from to $to"
    }
  }

  # The model timed in a wrapper as an integrator would, with the board's
  # 10 pF on every output and every clock ideal at 10 ns
  set wrapper $out/wrapper_$corner.v
  set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  write_list $wrapper [list "module views_wrapper ([join $names {, }]);" {*}$declarations \
    "  $top u_chip ([join $connections {, }]);" endmodule]
  read_verilog $wrapper
  link_design views_wrapper
  set clocks {}
  foreach arc $arcs {
    lassign $arc from to role
    if {$from eq "-" && $to ni $clocks} {
      create_clock -name $to -period 10 [get_ports $to]
      lappend clocks $to
    }
  }
  set delays {}
  foreach arc $arcs {
    lassign $arc from to role
    if {$role eq "Reg Clk to Q"} {
      set port [get_ports $to]
      set_load 10 $port
      set_output_delay 0 -clock $from -add_delay $port
      set path [lindex [sta::find_timing_paths -to $port -path_delay max] 0]
      if {$path eq ""} {
        fail "no timed path from $from to $to in the wrapper"
      }
      lappend delays [format "%s %s %.3f" $from $to [expr {[$path data_arrival_time] * 1e9}]]
    }
  }
  write_list $out/liberty_delays_$corner.txt $delays
  puts "VIEWS liberty $corner: library ${top}_$corner, $nominal_voltage V, $nominal_temperature C,\
    [llength $ports] pins, [llength $arcs] arcs"
}

# ----------------------------------------------------------------------------
# SPEF of one corner
# ----------------------------------------------------------------------------
# A driver without a load, and a pad pin that meets its port and bond pad by
# overlap, carry no wire and so no parasitics. Any other unannotated driver
# fails.
if {$part eq "spef"} {
  set corner $::env(VIEWS_CORNER)
  read_design
  read_spef $views/$top.$corner.spef
  report_parasitic_annotation -report_unannotated > $out/spef_unannotated_$corner.txt

  set channel [open $out/spef_unannotated_$corner.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set section ""
  set counts {unannotated 0 partially 0 dangling 0 pad 0}
  set sections 0
  foreach line $lines {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> number kind]} {
      set section [lindex $kind 0]
      dict set counts $section $number
      incr sections
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated"} {
      fail "partially annotated driver $name"
    }
    # A port's net carries the port's name in the flat netlist
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name not found in the netlist"
    }
    set driver [get_full_name $pin]
    set others {}
    if {$net ni {"" NULL}} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $driver} {
          lappend others [get_full_name $other]
        }
      }
      foreach other [get_ports -quiet -of_objects $net] {
        if {[get_full_name $other] ne $driver} {
          lappend others [get_full_name $other]
        }
      }
    }
    if {[llength $others] == 0} {
      dict incr counts dangling
      continue
    }
    set pad_net 1
    foreach other [concat $driver $others] {
      if {[get_ports -quiet $other] ne ""} {
        continue
      }
      set master [get_property [get_cells -of_objects [get_pins $other]] ref_name]
      if {![string match sg13g2_IOPad* $master] || [file tail $other] ne "pad"} {
        set pad_net 0
      }
    }
    if {!$pad_net} {
      fail "net [get_full_name $net] of driver $name has no parasitics"
    }
    dict incr counts pad
  }
  if {$sections != 2} {
    fail "the annotation report has $sections of its two counts"
  }
  puts "VIEWS spef $corner: unannotated drivers [dict get $counts unannotated]\
    ([dict get $counts dangling] without load, [dict get $counts pad] pad-to-bond-pad), partially annotated 0"
}

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
# The same summary is written for the hand-off SDC and for the project's own
# file, and the shell compares the two.
if {$part eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set file $::env(VIEWS_SDC)
  read_design
  read_sdc $file
  set summary $out/sdc_${mode}_$::env(VIEWS_SOURCE).txt
  report_clock_properties > $summary
  report_worst_slack -max -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_tns -digits 3 >> $summary
  report_wns -digits 3 >> $summary
  check_setup -verbose >> $summary
  puts "VIEWS sdc $mode: [llength [all_clocks]] clocks from $file"
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
if {$part eq "lef"} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "no macro $top in $views/$top.lef"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro $top is of class [$master getType], BLOCK expected"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  lassign $::env(VIEWS_DIE) die_width die_height
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "macro size $width x $height um, die $die_width x $die_height um"
  }

  set ports {}
  set supply_shapes 0
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    set shapes 0
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        incr shapes
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          fail "a shape of pin $name lies outside the macro"
        }
      }
    }
    if {[$terminal getSigType] in {POWER GROUND}} {
      incr supply_shapes $shapes
      continue
    }
    if {$shapes != 1} {
      fail "signal pin $name has $shapes shapes, one pad expected"
    }
    lappend ports "$name [string tolower [$terminal getIoType]]"
  }
  write_list $out/lef_ports.txt [lsort $ports]
  if {$supply_shapes != $::env(VIEWS_SUPPLY_PADS)} {
    fail "$supply_shapes supply pin shapes, $::env(VIEWS_SUPPLY_PADS) supply pads in the netlist"
  }
  puts "VIEWS lef: macro $top $width x $height um, [llength $ports] signal pins, $supply_shapes supply pads"
}

} message]} {
  fail $message
}

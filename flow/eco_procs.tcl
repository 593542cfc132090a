# ============================================================================
# eco_procs.tcl
# Procedures shared by the two ECO sessions
# ============================================================================

proc report_eco {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $setup $tns $hold]
  report_checks -path_delay max -group_path_count 10 -digits 3 > $::reports/eco_setup_$label.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $::reports/eco_hold_$label.txt
}

# Pins, masters and places of a net, to find what the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set result [$net getName] [net_signature $net]
    }
  }
  return $result
}

# Nets of two pins or more without wires, such as the pad nets of the ports
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# Clock nets and the cells that drive them are held as they are. Run 15's
# ECO left 396 nets open, most of them clock nets: the repair resized
# registers, legalization moved them, and the clock nets on their pins lost
# their wires, which the incremental route did not restore under the trunk
# rule. The clock pins' cells cannot be held too, since hold buffers at
# their data pins then fail (RSZ-3009, run 20), so restore_clock_sinks puts
# back the master of every resized one.
proc clock_objects {} {
  set objects {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend objects $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend objects [$iterm getInst]
      }
    }
  }
  return [lsort -unique $objects]
}

proc restore_clock_sinks {old_masters} {
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $old_masters $name]} {
        error "ECO added [$inst getName] on clock net [$net getName]"
      }
      if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $old_masters $name]]
        incr restored
      }
    }
  }
  puts "ECO clock sinks restored to their masters: $restored"
}

# Legalize new and resized cells around the others, which stay LOCKED
proc legalize_changes {old_masters} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  puts "ECO: $changed new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Wires of every net whose pins changed or moved are removed. A clock net
# among them stops the stage.
proc destroy_changed_wires {old_signatures} {
  set count 0
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $old_signatures $name] && [dict get $old_signatures $name] eq [net_signature $net]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  if {[llength $clock_nets] > 0} {
    error "ECO changed [llength $clock_nets] clock nets: [lrange $clock_nets 0 9]"
  }
  puts "ECO: $count nets to reroute"
}

# Electrical misses as sign-off counts them: pins over a slew or capacitance
# limit of the Liberty or the SDC, and nets with more than eight loads. The
# pads' outside pins are left out, since sign-off holds them to their tables'
# range at the board's load, and antenna diodes are no load. The pins go to
# the report; the count is returned. OpenSTA's own fanout count stopped this
# OpenROAD with a segmentation fault (CheckFanouts), so fanout is counted on
# the database.
proc electrical_misses {report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $report
  set misses {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [lindex [split [string trim $line]] 0]
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
      continue
    }
    if {$inst ne "NULL" && [string match bondpad* [[$inst getMaster] getName]]} {
      continue
    }
    lappend misses $pin
  }
  close $channel
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > 8} {
      lappend misses "[$net getName] ($loads loads)"
    }
  }
  set channel [open $report a]
  puts $channel "\nElectrical misses as counted for the ECO: [llength $misses]"
  foreach miss $misses {
    puts $channel "  $miss"
  }
  close $channel
  return [llength $misses]
}

# Drivers of the pins over their slew limit take the next larger drive of
# their family, up to 16, while the pin stays over. A larger driver changes
# no net, so every net keeps the sign-off extraction and the new slew is
# timed on it. Run 20's ECO split such a net by repair_design instead, and
# the new net, without parasitics, left EQ0 A_BIST_DIN[24] at 2.22 ns.
proc upsize_slew_drivers {report} {
  set upsized 0
  set limits [dict create]
  set pins {}
  set section ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] in {"max slew" "max capacitance"}} {
      set section [string trim $line]
    } elseif {$section eq "max slew" && [regexp {^(\S+/\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      dict set limits $pin $limit
    } elseif {[regexp {^\s+(\S+/\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  foreach pin_name $pins {
    if {![dict exists $limits $pin_name]} {
      continue
    }
    set limit [dict get $limits $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    while {[get_property $pin slew_max] > $limit - 0.02} {
      if {![regexp {^(sg13g2_.+_)([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
        break
      }
      set next ""
      foreach size {2 4 8 16} {
        if {$size > $drive && $next eq "" && [[ord::get_db] findMaster $family$size] ne "NULL"} {
          set next $family$size
        }
      }
      if {$next eq ""} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr upsized
      puts [format "ECO slew driver %s for %s: %s%d to %s, %.3f ns against %.3f ns" [$inst getName] $pin_name \
        $family $drive $next [get_property $pin slew_max] $limit]
    }
  }
  return $upsized
}

# The trunk rule keeps its double width through the reroute, but its spacing
# drops to the technology's for the reroute and comes back after it. Read
# afresh, the routed database shows the router 2,613 spacing markers with
# nothing changed (run 21, rebuilt), 2,606 of them on the trunk rule's nets
# and 2,021 of those within one net, where the route stage ended with none and
# sign-off's checker, which holds such nets to the technology's spacing, finds
# none. Run 20's ECO chased them with the rule in force and left 635 markers
# for sign-off. With the rule's spacing at the technology's, 688 markers
# remain on run 22, all within single trunk nets. Taking the rule off the nets
# instead lost the double width: the router rewrote 1,060 trunk nets at the
# single width (run 22).
proc trunk_spacing_off {} {
  set saved {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
        continue
      }
      lappend saved [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "ECO: non-default spacing at the technology's on [llength $saved] layers for the reroute"
  return $saved
}

proc trunk_spacing_on {saved} {
  foreach item $saved {
    lassign $item layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  puts "ECO: non-default spacing given back on [llength $saved] layers"
}

# Wire shapes of every clock net, to count the clock nets that the reroute
# touched, and the trunk nets' wire segments narrower than their rule
proc clock_wires {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [$shape getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set result [$net getName] [lsort $shapes]
  }
  return $result
}

# Wire segments of trunk-rule nets narrower than the rule's width
proc narrow_trunk_segments {wires} {
  set block [ord::get_db_block]
  set count 0
  dict for {name shapes} $wires {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer_name x0 y0 x1 y1
      if {$layer_name eq "via"} {
        continue
      }
      set layer_rule [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer_name]]
      if {$layer_rule ne "NULL" && min($x1 - $x0, $y1 - $y0) < [$layer_rule getWidth]} {
        incr count
      }
    }
  }
  return $count
}

# Copies of the wires of every net that keeps its wires through the reroute.
# Read afresh, the routed database shows the router markers on the trunk
# rule's nets that neither the route stage nor sign-off's checker finds
# (trunk_spacing_off), and the router rewrites the trunk nets while it clears
# them: on run 22 it touched 1,051 clock nets and left 145 of them with open
# or partial wires for sign-off's extraction. So every net that the ECO did
# not change gets its own wires back after the reroute (restore_wires), all
# of them: on run 22 a test of length and entry count let through wires that
# the router had moved, and sign-off found five spacing markers between them
# and clock wires. This fails where the router made room for a rerouted net
# by moving a neighbour: on run 24 the given-back neighbours of three rerouted
# nets met their new wires (1 short, 7 spacing violations). Keeping the
# router's wires for such neighbours did not serve, since the router's trunk
# wires are broken (132 open nets at sign-off when they were kept).
proc backup_wires {{except {}}} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net getName] in $except} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set copies [$net getName] [list $copy [[$net getWire] length] [[$net getWire] count]]
  }
  puts "ECO: wires of [dict size $copies] nets kept aside"
  return $copies
}

proc restore_wires {copies} {
  set block [ord::get_db_block]
  set differed 0
  dict for {name item} $copies {
    lassign $item copy length count
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] != $length || [$wire count] != $count} {
      incr differed
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
  }
  puts "ECO: wires given back to [dict size $copies] nets, $differed of them changed in length or count"
  return $differed
}

# Nets whose pins changed since the signatures were taken
proc changed_nets {old_signatures} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $old_signatures $name]
        || [dict get $old_signatures $name] ne [net_signature $net])} {
      lappend names $name
    }
  }
  return $names
}

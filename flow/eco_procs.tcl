# ============================================================================
# eco_procs.tcl
# Procedures shared by the two ECO sessions
# ============================================================================

set ::eco_procs_dir [file dirname [file normalize [info script]]]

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

# Wire shapes of every clock net, to show that the reroute touched none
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

# Reroute of the changed nets with every other net held (flow/eco_reroute.tcl
# gives the cause). The nets to route are those of two pins or more without
# wires that had wires before the stage; the pad nets of the ports, which
# have none by design, are left out. The patched layout goes out as DEF with
# the global routes as guides, a scratch session routes the nets, and their
# new wires are copied into this session's database. A check session then
# reads the layout back and names the pairs of nets in violation around the
# rerouted ones. Where the router or the checker names a held net beside a
# rerouted one, as at a resized cell's pin beside a held wire (run 24), both
# lose their wires here and the next session routes them. Up to five
# sessions; nothing else in this database changes. The held nets that had to
# be routed again are returned.
proc eco_session {mode label session names} {
  set dir $::build_dir/eco_reroute
  set stem $dir/${label}_${mode}_$session
  set channel [open $stem.nets w]
  puts $channel [join $names \n]
  close $channel
  write_def $stem.def
  set log $::build_dir/logs/eco_reroute_${label}_${mode}_$session.log
  set ::env(ECO_MODE) $mode
  set ::env(ECO_DEF) $stem.def
  set ::env(ECO_NETS) $stem.nets
  set ::env(ECO_OUT) $stem.odb
  set ::env(ECO_OFFENDERS) $stem.offenders
  set ::env(ECO_DRC) $::reports/eco_reroute_${label}_${mode}_${session}_drc.rpt
  file delete $stem.odb $stem.offenders
  puts "ECO reroute $label: $mode session $session with [llength $names] nets (log $log)"
  set failed [catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    [file join $::eco_procs_dir eco_reroute.tcl] >& $log} message]
  foreach name {ECO_MODE ECO_DEF ECO_NETS ECO_OUT ECO_OFFENDERS ECO_DRC} {
    unset ::env($name)
  }
  if {![catch {exec grep {^ECO reroute} $log} lines]} {
    foreach line [split $lines \n] {
      puts "  $line"
    }
  }
  set offenders {}
  if {[file exists $stem.offenders]} {
    set channel [open $stem.offenders]
    set offenders [split [string trim [read $channel]] \n]
    close $channel
  } elseif {!$failed} {
    error "ECO reroute $label: $mode session $session wrote no list of offenders"
  }
  if {$failed} {
    set channel [open $log]
    set tail [lrange [split [string trim [read $channel]] \n] end-9 end]
    close $channel
    set message "$message: [join $tail \n]"
  }
  return [list $failed $message $offenders $stem.odb]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Held nets with wires over the cells whose every signal net is to be routed,
# which are the new, resized and moved cells, are routed again from the first
# session. With them held, run 42's first session stopped on 430 violations on
# Metal2, 393 of them within 1 um of the shift session's new cells; released,
# the sessions left 171, 5 and 1. Nets on the trunk rule stay held.
proc nets_over_new_cells {names} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }

  # Outlines of the cells, in bins of 20 um
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set signal 0
    set all 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal
      if {![dict exists $routed [$net getName]]} {
        set all 0
        break
      }
    }
    if {!$all || $signal == 0} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $outline
      }
    }
  }

  # Wires on Metal1 and Metal2 and the vias between them
  set result {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {!$hit && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$hit && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} {
              continue
            }
            foreach outline [dict get $bins $x,$y] {
              lassign $outline cx0 cy0 cx1 cy1
              if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend result $name
    }
  }
  puts "ECO held nets with wires over $cells new, resized or moved cells: [llength $result]"
  return $result
}

proc reroute_held {label unrouted_before} {
  set block [ord::get_db_block]
  set names {}
  foreach name [unrouted_nets] {
    if {$name ni $unrouted_before} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    puts "ECO reroute $label: no net to route"
    return {}
  }
  set changed $names
  set over [nets_over_new_cells $names]
  destroy_wires $over
  lappend names {*}$over
  set rerouted {}
  set dir $::build_dir/eco_reroute
  file mkdir $dir
  # Global routes of every net: a held net that is routed again needs its own
  write_guides $dir/$label.guide
  set ::env(ECO_GUIDES) $dir/$label.guide
  for {set session 1} {1} {incr session} {
    # Run 33's reroute needed more than five: its checks found 23 pairs and
    # then 3, each after a clean route session.
    if {$session > 10} {
      error "ECO reroute $label: no clean layout after ten sessions"
    }
    lassign [eco_session route $label $session $names] failed message offenders database
    if {$failed} {
      if {[llength $offenders] == 0} {
        error "ECO reroute $label: route session $session failed ($message)"
      }
      destroy_wires $offenders
      lappend names {*}$offenders
      continue
    }

    # The new wires go into this database. Both databases read the same
    # technology and cell views in the same order, so that the wires' layers
    # and vias mean the same in both.
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $database
    set scratch_block [[$scratch getChip] getBlock]
    foreach name $names {
      set source [$scratch_block findNet $name]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        error "ECO reroute $label: net $name has no wire in the scratch database"
      }
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        error "ECO reroute $label: net $name has a wire already"
      }
      set wire [odb::dbWire_create $net]
      $wire append [$source getWire]
      if {[$wire length] != [[$source getWire] length] || [$wire count] != [[$source getWire] count]} {
        error "ECO reroute $label: the wire of $name differs after the copy"
      }
      if {$name ni $rerouted} {
        lappend rerouted $name
      }
    }
    odb::dbDatabase_destroy $scratch
    puts "ECO reroute $label: wires of [llength $names] nets taken from route session $session"

    lassign [eco_session check $label $session $rerouted] failed message offenders
    if {$failed} {
      error "ECO reroute $label: check session $session failed ($message)"
    }
    set channel [open $::reports/eco_reroute_${label}_check_${session}_drc.rpt]
    set pairs [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $pairs] == 0} {
      break
    }
    set names $offenders
    foreach pair $pairs {
      foreach name $pair {
        if {$name in $rerouted && $name ni $names} {
          lappend names $name
        }
      }
    }
    destroy_wires $names
  }
  unset ::env(ECO_GUIDES)
  set released {}
  foreach name $rerouted {
    if {$name ni $changed} {
      lappend released $name
    }
  }
  puts "ECO reroute $label: [llength $rerouted] nets routed, [llength $released] of them held nets routed again"
  return $released
}

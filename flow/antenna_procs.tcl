# ============================================================================
# antenna_procs.tcl
# Larger gates on the pins that break the antenna rule
# ============================================================================
# Run 20's route stage placed up to four diodes on each of five nets and left
# them over the ratio (Metal2 at 256 to 290 against 200): the router joined
# the diodes through Metal3, above the long Metal2 run that breaks the rule.
# A larger gate on the violating pin raises the metal area it may carry, so
# each such gate takes the largest drive of its family up to 8. Gates on a
# clock net keep their master.

# Instances whose pins a check_antennas report gives as over the ratio
proc antenna_gates {report} {
  set gates {}
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+\s} $line -> inst]} {
      set pin $inst
    } elseif {[string match "Net:*" [string trim $line]]} {
      set pin ""
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
      lappend gates $pin
    }
  }
  close $channel
  return [lsort -unique $gates]
}

# Upsizes the gates of a report; returns how many changed. LABEL starts the
# log lines.
proc upsize_antenna_gates {report label} {
  set block [ord::get_db_block]
  set upsized 0
  foreach name [antenna_gates $report] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(sg13g2_.+_)([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      continue
    }
    foreach size {8 4 2} {
      set master [[ord::get_db] findMaster $family$size]
      set usable [expr {$size > $drive && $master ne "NULL"}]
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $family$size]} {
          set usable 0
        }
      }
      if {$usable} {
        puts "$label antenna gate $name: [[$inst getMaster] getName] to $family$size"
        $inst swapMaster $master
        incr upsized
        break
      }
    }
  }
  puts "$label antenna gates upsized: $upsized"
  return $upsized
}

# Diode repair on a routed database, with the nets' non-default rules taken
# off while it runs. In run 38's first antenna round after the detailed route
# the repair's incremental global route took the rule off a tuner clock leaf
# to relieve congestion (GRT-0273) and then stopped on a signal net
# (GRT-0183, heap underflow during 3D maze routing), which left the route
# stage without its database; one iteration in place of three failed the
# same way. With every rule taken off, the same repair on the same database
# placed its diodes and finished its global route (a trial in a session of
# its own, whose detailed route was not judged, since a routed database read
# afresh shows the router thousands of markers on the trunk rule's nets). The
# rules go back before the detailed route, which routes the changed nets.
proc repair_antennas_routed {iterations} {
  set block [ord::get_db_block]
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  set failed [catch {repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 20} message]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  if {$failed} {
    error $message
  }
  puts "Antenna repair with [dict size $rules] non-default rules taken off and put back"
}

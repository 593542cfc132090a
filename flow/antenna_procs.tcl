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

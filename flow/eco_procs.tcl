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
# among them stops the stage, unless it is one of the given nets (the nets
# of the skew stages that skew_setup_endpoints changed).
proc destroy_changed_wires {old_signatures {allowed_clock_nets {}}} {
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
    if {[$net getSigType] eq "CLOCK" && $name ni $allowed_clock_nets} {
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

# Setup repair by sizing, timed on the routed wires. A cell takes the next
# larger drive of its family in place (swapMaster), as the slew drivers do,
# so that every net keeps the sign-off extraction and each trial is timed on
# the wires that the cells have. repair_timing times the nets of each cell
# it changes without parasitics (EST-0027, wire load models): on run 44 it
# swapped pins and sized four cells on FIR MAC lane 1 to a slack of
# +0.181 ns in its own view, and sign-off then read -0.156 ns where the
# routed database had -0.053 ns. Here the combinational cells on the worst
# path to each endpoint under the target are each tried one size up, and the
# trial that gains the endpoint most is kept if the design's worst setup
# slack does not fall below both its value and the target, and its worst
# hold slack not below both its value and the hold floor. An endpoint that
# no trial gains is left as it is. Clock cells are not touched.
proc size_setup_paths {target hold_floor max_moves} {
  set moves 0
  set left {}
  while {$moves < $max_moves} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $target -sort_by_slack] {
      if {[get_full_name [get_property $candidate endpoint]] ni $left} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set base [get_property $end_pin slack_max]
    set design_setup [sta::worst_slack -max]
    set design_hold [sta::worst_slack -min]
    set insts {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
        lappend insts $inst
      }
    }
    set best_gain 0.001
    set best {}
    foreach inst [lsort -unique $insts] {
      set old [$inst getMaster]
      if {![regexp {^(sg13g2_.+_)([0-9]+)$} [$old getName] -> family drive]} {
        continue
      }
      set next "NULL"
      foreach size {2 4 8 16} {
        if {$size > $drive && $next eq "NULL" && "$family$size" ni $::dont_use_cells} {
          set next [[ord::get_db] findMaster $family$size]
        }
      }
      if {$next eq "NULL"} {
        continue
      }
      $inst swapMaster $next
      set gain [expr {[get_property $end_pin slack_max] - $base}]
      $inst swapMaster $old
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $inst $next]
      }
    }
    if {$best eq {}} {
      lappend left $end_name
      puts [format "ECO setup sizing: no size gains %s (%.3f ns)" $end_name $base]
      continue
    }
    lassign $best inst next
    set old [$inst getMaster]
    $inst swapMaster $next
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {($setup < $design_setup && $setup < $target) || ($hold < $design_hold && $hold < $hold_floor)} {
      $inst swapMaster $old
      lappend left $end_name
      puts [format "ECO setup sizing: %s to %s would lower the design's slack; %s left at %.3f ns" \
        [$inst getName] [$next getName] $end_name $base]
      continue
    }
    incr moves
    puts [format "ECO setup sizing: %s %s to %s, %s %.3f to %.3f ns; setup %.3f ns, hold %.3f ns" \
      [$inst getName] [$old getName] [$next getName] $end_name $base [expr {$base + $best_gain}] $setup $hold]
  }
  return $moves
}

# Useful skew for the endpoints that sizing leaves under the target. The
# clock tree stage clocks such registers through a chain of buf_2 stages
# beside them (clock_skew_N_K, 'Useful skew' in flow/cts.tcl). Here the last
# stage of an endpoint's chain takes a delay cell of the same pins in place
# (swapMaster, so that its nets keep the sign-off extraction), the shortest
# that brings the endpoint to the target, or else the one that gains it most.
# A trial stands only if every path launched from the stage's registers keeps
# launch_floor, the design's worst setup slack does not fall below both its
# value and the target, its worst hold slack not below both its value and
# the hold floor, and the slew at the registers' clock pins stays under
# slew_limit at every corner loaded. The
# stage's two nets are then routed again (skewed_clock_nets). On run 44's
# routed database the FIR MAC lane 1 endpoint product_high[23] had -0.046 ns
# after sizing, and the paths that it launches had 4.8 ns to spare.
proc skew_setup_endpoints {target hold_floor launch_floor slew_limit} {
  set block [ord::get_db_block]
  set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set skewed {}
  set left {}
  while {1} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $target -sort_by_slack] {
      if {[get_full_name [get_property $candidate endpoint]] ni $left} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    lappend left $end_name
    if {[get_property $end_pin is_port]} {
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set clock_net [$clock_pin getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set stage [$driver getInst]
    if {![regexp {^clock_skew_[0-9]+_[0-9]+$} [$stage getName]] || [[$stage getMaster] getName] ne "sg13g2_buf_2"} {
      puts [format "ECO useful skew: %s (%.3f ns) has no buf_2 skew stage left to slow" $end_name [get_property $end_pin slack_max]]
      continue
    }
    set sinks {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set base [get_property $end_pin slack_max]
    set design_setup [sta::worst_slack -max]
    set design_hold [sta::worst_slack -min]
    set old [$stage getMaster]
    set best ""
    set best_slack $base
    foreach name $delay_masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "ECO useful skew: no master $name"
      }
      $stage swapMaster $master
      set slack [get_property $end_pin slack_max]
      set launch 1e9
      foreach sink $sinks {
        foreach path [find_timing_paths -from [get_cells [$sink getName]] -path_delay max -group_path_count 1] {
          set launch [expr {min($launch, [get_property $path slack])}]
        }
      }
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
      set slew 0.0
      foreach sink $sinks {
        foreach iterm [$sink getITerms] {
          if {[$iterm getNet] eq $clock_net} {
            set slew [expr {max($slew, [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slew_max])}]
          }
        }
      }
      set fits [expr {$launch >= $launch_floor && !($setup < $design_setup && $setup < $target)
                      && !($hold < $design_hold && $hold < $hold_floor) && $slew < $slew_limit}]
      puts [format "ECO useful skew trial: %s as %s, %s %.3f ns, launched %.3f ns, setup %.3f ns, hold %.3f ns, slew %.3f ns%s" \
        [$stage getName] $name $end_name $slack $launch $setup $hold $slew [expr {$fits ? "" : " (refused)"}]]
      $stage swapMaster $old
      if {$fits && $slack > $best_slack + 0.001} {
        set best $master
        set best_slack $slack
        if {$slack >= $target} {
          break
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    $stage swapMaster $best
    lappend skewed [$stage getName]
    puts [format "ECO useful skew: %s sg13g2_buf_2 to %s, %s %.3f to %.3f ns" \
      [$stage getName] [$best getName] $end_name $base $best_slack]
  }
  return $skewed
}

# The input and output nets of the given skew stages
proc skewed_clock_nets {stages} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $stages {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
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
# The layer rules of each non-default rule in a DEF that this session wrote,
# put in the order of their ids in this database. A session that reads the
# DEF creates the rules in the file's order, and a wire copied back from its
# database (reroute_held) names its rules by id. write_def lists them in the
# technology's layer order, while the clock tree stage created Metal2 to
# Metal5 first (Metal1 is rule 5), so run 44's rerouted trunk nets came back
# with their Metal5 segments at Metal1's rule width of 0.16 um. The lines are
# only permuted, so the section is written back in place.
proc order_ndr_layers {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $path r+]
  fconfigure $channel -translation binary
  set start -1
  set lines {}
  while {[gets $channel line] >= 0} {
    if {$start < 0 && [regexp {^NONDEFAULTRULES } $line]} {
      set start [expr {[tell $channel] - [string length $line] - 1}]
    }
    if {$start >= 0} {
      lappend lines $line
      if {[regexp {^END NONDEFAULTRULES} $line]} {
        break
      }
    }
    if {$start < 0 && [regexp {^(NETS|SPECIALNETS|COMPONENTS) } $line]} {
      break
    }
  }
  if {$start < 0} {
    close $channel
    if {[llength [$block getNonDefaultRules]] > 0} {
      error "ECO reroute: no NONDEFAULTRULES section in $path"
    }
    return 0
  }
  if {![regexp {^END NONDEFAULTRULES} [lindex $lines end]]} {
    close $channel
    error "ECO reroute: the NONDEFAULTRULES section of $path has no end"
  }
  set result $lines
  set groups [dict create]
  set group 0
  set rule ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set rule [$block findNonDefaultRule $name]
      if {$rule eq "NULL"} {
        close $channel
        error "ECO reroute: rule $name of $path is not in the database"
      }
      incr group
    } elseif {$rule ne "" && [regexp {^\s*\+ LAYER (\S+)\s} $line -> layer_name]} {
      set layer [$tech findLayer $layer_name]
      set layer_rule [expr {$layer eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
      if {$layer_rule eq "NULL"} {
        close $channel
        error "ECO reroute: rule [$rule getName] has no layer $layer_name in the database"
      }
      dict lappend groups $group [list [$layer_rule getId] $index $line]
    }
    incr index
  }
  set moved 0
  dict for {group entries} $groups {
    set slots [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    foreach slot $slots entry [lsort -integer -index 0 $entries] {
      if {[lindex $result $slot] ne [lindex $entry 2]} {
        incr moved
      }
      lset result $slot [lindex $entry 2]
    }
  }
  if {[string length [join $result \n]] != [string length [join $lines \n]]} {
    close $channel
    error "ECO reroute: the NONDEFAULTRULES section of $path changed length"
  }
  seek $channel $start
  puts -nonewline $channel [join $result \n]
  close $channel
  return $moved
}

# The shapes of a wire, each as its layer and box or its via and origin
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_session {mode label session names} {
  set dir $::build_dir/eco_reroute
  set stem $dir/${label}_${mode}_$session
  set channel [open $stem.nets w]
  puts $channel [join $names \n]
  close $channel
  write_def $stem.def
  order_ndr_layers $stem.def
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
      # Rules and vias are named by id in a wire: every shape must come out
      # as the scratch session drew it
      set copied [wire_shapes $wire]
      set drawn [wire_shapes [$source getWire]]
      if {$copied ne $drawn} {
        foreach a $copied b $drawn {
          if {$a ne $b} {
            error "ECO reroute $label: net $name has $a after the copy where the scratch session drew $b"
          }
        }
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

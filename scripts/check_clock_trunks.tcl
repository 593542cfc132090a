# ============================================================================
# check_clock_trunks.tcl
# Double-width trunks and macro clearance of the clock nets
# ============================================================================
#
# Usage: CHECK_ODB=DATABASE openroad -no_init -no_splash -exit scripts/check_clock_trunks.tcl
# CHECK_SELFTEST=rule drops the rule of one trunk net in memory, and
# CHECK_SELFTEST=macro adds a clock wire across a macro in memory. Both must fail.

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "CLOCK_TRUNKS FAIL cannot run: CHECK_ODB names no database"
  exit 2
}
set database [file normalize $::env(CHECK_ODB)]
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] ? $::env(CHECK_SELFTEST) : ""}]
cd $root

# Slow views only
set ::env(VIEW_CORNER) slow
source flow/kit.tcl

set trunk_clocks {core_clk tnr_clk}
set trunk_rule   clock_trunk
set trunk_width  0.4
set trunk_layers {Metal2 Metal3 Metal4 Metal5}
set pin_reach    5.0
set report_file  [expr {$selftest eq "" ? "build/checks/clock_trunks.txt" : "build/checks/selftest/clock_trunks_$selftest.txt"}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
set findings {}
set mutated ""
proc say {line} {
  lappend ::lines $line
  puts $line
}
proc finding {line} {
  lappend ::findings $line
  say "CLOCK_TRUNKS FAIL $line"
}
proc finish {status} {
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
  exit $status
}

# ----------------------------------------------------------------------------
# Design and clocks
# ----------------------------------------------------------------------------
proc load_design {} {
  define_corners slow
  read_liberty -corner slow $::stdcell_lib(slow)
  read_liberty -corner slow $::io_lib(slow)
  foreach master $::macro_masters {
    read_liberty -corner slow [macro_view $master lib slow]
  }
  read_db $::database
  read_sdc constraints/func.sdc
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc sta_pin {iterm} {
  return [get_pins -quiet [$iterm getName]]
}

# A leaf is a macro pin or a register clock pin whose cell passes no clock on.
# Clock gates (sg13g2_slgcp_1) have a register clock pin, so they are told
# apart by their clocked output.
proc is_leaf {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  set pin [sta_pin $iterm]
  if {$pin eq "" || ![get_property $pin is_register_clock]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set out_pin [sta_pin $output]
      if {$out_pin ne "" && [llength [clock_names $out_pin]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Self-test mutations
# ----------------------------------------------------------------------------
proc drop_rule {nets} {
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      set ::mutated [$net getName]
      say "selftest: rule of [$net getName] removed in memory"
      return
    }
  }
  say "selftest: no trunk net carries a rule to remove"
}

proc wire_across_macro {net} {
  set block [ord::get_db_block]
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
      break
    }
  }
  set box [$macro getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
  $encoder addPoint [$box xMin] $y
  $encoder addPoint [$box xMax] $y
  $encoder end
  set ::mutated [$net getName]
  say "selftest: Metal4 wire of [$net getName] added across [$macro getName] in memory"
}

# ----------------------------------------------------------------------------
# Wire shapes of a net: {layer via x0 y0 x1 y1} in database units, a via by its name
# ----------------------------------------------------------------------------
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] 0 \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
proc run_check {} {
  load_design
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # Rule as created by the flow
  set ::rule_findings 0
  set rule [$block findNonDefaultRule $::trunk_rule]
  if {$rule eq "NULL"} {
    finding "rule $::trunk_rule is not in the database"
    incr ::rule_findings
  } else {
    foreach layer_name $::trunk_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      set minimum [expr {double([$layer getWidth]) / $dbu}]
      if {$layer_rule eq "NULL"} {
        finding "rule $::trunk_rule has no width on $layer_name"
        incr ::rule_findings
        continue
      }
      set width [expr {double([$layer_rule getWidth]) / $dbu}]
      if {abs($width - $::trunk_width) > 1e-6 || abs($width - 2 * $minimum) > 1e-6} {
        finding "rule $::trunk_rule is [um [$layer_rule getWidth]] um wide on $layer_name,\
          target $::trunk_width um, twice the minimum $minimum um"
        incr ::rule_findings
      }
    }
  }

  # Clock nets: the port's own net to the pad is left out
  set clock_nets {}
  set trunks {}
  foreach name $::trunk_clocks {
    set count($name) 0
    set off_rule($name) 0
    set unrouted($name) 0
    set narrow($name) 0
    set narrow_pin($name) 0
    set stub($name) 0
  }
  foreach net [$block getNets] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
      }
      continue
    }
    set pin [sta_pin $driver]
    set names [expr {$pin eq "" ? {} : [clock_names $pin]}]
    if {[llength $names] == 0 && [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend clock_nets $net
    set own {}
    foreach name $names {
      if {$name in $::trunk_clocks} {
        lappend own $name
      }
    }
    if {[llength $own] == 0 || [$net getBTermCount] > 0} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_leaf $iterm]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks [list $net [lindex $own 0]]
    }
  }
  if {[llength $trunks] == 0} {
    finding "no trunk net of $::trunk_clocks found"
  }

  if {$::selftest eq "rule"} {
    drop_rule [lmap trunk $trunks {lindex $trunk 0}]
  } elseif {$::selftest eq "macro"} {
    wire_across_macro [lindex $trunks 0 0]
  }

  # Rule and width of every trunk
  set routed_total 0
  set narrow_shown 0
  foreach trunk $trunks {
    lassign $trunk net clock
    incr count($clock)
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $::trunk_rule} {
      incr off_rule($clock)
      finding "trunk [$net getName] ($clock) is not on rule $::trunk_rule"
    }
    set shapes [wire_shapes $net]
    if {[llength $shapes] == 0} {
      incr unrouted($clock)
      continue
    }
    incr routed_total
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$via || $layer ni $::trunk_layers} {
        continue
      }
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$width + 1 >= $::trunk_width * $dbu} {
        continue
      }
      # The router reaches pins on stubs of minimum width, because a cell's
      # clock pin is narrower than the rule. A narrow segment within pin_reach
      # of a pin of the net is counted as pin access and reported apart, and
      # only a narrow segment elsewhere is a finding.
      set place elsewhere
      set reach [expr {$::pin_reach * $dbu}]
      foreach pin $pins {
        if {$x0 >= [$pin xMin] - $reach && $x1 <= [$pin xMax] + $reach
            && $y0 >= [$pin yMin] - $reach && $y1 <= [$pin yMax] + $reach} {
          set place "at a pin"
          break
        }
      }
      if {$place eq "at a pin"} {
        incr narrow_pin($clock)
        set stub($clock) [expr {max($stub($clock), max($x1 - $x0, $y1 - $y0))}]
        continue
      }
      incr narrow($clock)
      if {[incr narrow_shown] <= 20} {
        finding "trunk [$net getName] has a [um $width] x [um [expr {max($x1 - $x0, $y1 - $y0)}]] um\
          segment on $layer at ([um $x0] [um $y0]), $place"
      }
    }
  }
  set narrow_total 0
  foreach name $::trunk_clocks {
    incr narrow_total $narrow($name)
  }
  if {$narrow_total > 20} {
    finding "[expr {$narrow_total - 20}] more narrow trunk segments"
  }

  # Clock wires over macros, away from the macro's own clock pins
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set crossings 0
  set clock_routed 0
  foreach net $clock_nets {
    set shapes [wire_shapes $net]
    if {[llength $shapes] > 0} {
      incr clock_routed
    }
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      foreach macro $macros {
        set box [$macro getBBox]
        set ox0 [expr {max($x0, [$box xMin])}]
        set oy0 [expr {max($y0, [$box yMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy1 [expr {min($y1, [$box yMax])}]
        if {$ox0 >= $ox1 || $oy0 >= $oy1} {
          continue
        }
        # The wire may reach into the outline only over a pin of its own on the macro.
        set at_pin 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $macro} {
            continue
          }
          set pin_box [$iterm getBBox]
          set margin $dbu
          if {$ox0 >= [$pin_box xMin] - $margin && $ox1 <= [$pin_box xMax] + $margin
              && $oy0 >= [$pin_box yMin] - $margin && $oy1 <= [$pin_box yMax] + $margin} {
            set at_pin 1
          }
        }
        if {!$at_pin} {
          if {[incr crossings] <= 20} {
            finding "clock net [$net getName] crosses [$macro getName] on $layer\
              at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
          }
        }
      }
    }
  }
  if {$crossings > 20} {
    finding "[expr {$crossings - 20}] more clock shapes over macros"
  }

  # Wires must exist to be judged
  set violations [expr {$narrow_total + $crossings + $::rule_findings}]
  set unrouted_total 0
  foreach name $::trunk_clocks {
    incr unrouted_total $unrouted($name)
    incr violations $off_rule($name)
  }
  incr violations $unrouted_total
  set wire_judged [expr {$routed_total > 0}]
  if {!$wire_judged} {
    finding "no trunk net is routed, so widths and macro crossings cannot be judged"
  } elseif {$unrouted_total > 0} {
    finding "$unrouted_total trunk nets have no wire"
  }

  # Summary
  say ""
  say "Trunk nets of $::env(CHECK_ODB)"
  say [format "%-10s %7s %9s %9s %14s %14s %12s" clock trunks off_rule unrouted narrow_at_pin \
    longest_um narrow_other]
  foreach name $::trunk_clocks {
    say [format "%-10s %7d %9d %9d %14d %14s %12d" $name $count($name) $off_rule($name) $unrouted($name) \
      $narrow_pin($name) [um $stub($name)] $narrow($name)]
  }
  say [format "%-28s %6d" "clock nets, every clock" [llength $clock_nets]]
  say [format "%-28s %6d" "clock nets routed" $clock_routed]
  say [format "%-28s %6d" "clock shapes over macros" $crossings]
  say ""
  say "FIGURE clock_trunk_violations [expr {$wire_judged ? $violations : "n/a"}]"
  if {$::selftest ne ""} {
    set caught [expr {$::mutated ne "" && [lsearch -glob $::findings "* $::mutated *"] >= 0}]
    say "selftest: [expr {$caught ? "caught" : "missed"}] the mutation of [expr {$::mutated eq "" ? "no net" : $::mutated}]"
  }
  if {[llength $::findings] > 0} {
    say "CLOCK_TRUNKS FAIL: [llength $::findings] findings"
    finish 1
  }
  say "CLOCK_TRUNKS PASS: [llength $trunks] trunk nets on $::trunk_rule, no clock wire over a macro"
  finish 0
}

if {[catch run_check message]} {
  say "CLOCK_TRUNKS FAIL cannot run: $message"
  finish 2
}

# ============================================================================
# checks.tcl
# Gate of the placed database: constraints, macros and supplies
# ============================================================================

source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
read_db [stage_db gpl]
design_settings

set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object that an SDC line names must exist in the design.
tee -variable log -quiet "read_sdc constraints/$mode.sdc"
foreach line [split $log "\n"] {
  if {[regexp {STA-[0-9]+} $line]} {
    lappend failures "$mode.sdc: $line"
  }
}

# Clock sources are no endpoints of their own.
if {$mode eq "func"} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    foreach name [lrange $finding 1 end] {
      if {$name ni $sources} {
        lappend failures "check_setup: [lindex $finding 0] $name"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on a net. Standard cells are not legal yet, so their
# rails are judged after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
# Each Metal4 supply pin shape of a macro carries a via of its net's grid.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        set x0 [expr {[$box xMin] + [$shape xMin]}]
        set x1 [expr {[$box xMin] + [$shape xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y0 [expr {[$box yMax] - [$shape yMax]}]
          set y1 [expr {[$box yMax] - [$shape yMin]}]
        } else {
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
        }
        set reached 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend failures [format "%s/%s shape at (%.2f %.2f) reaches no grid via" [$inst getName] \
            [[$iterm getMTerm] getName] [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] findings in mode $mode"
  exit 1
}
puts "CHECK PASS: mode $mode"

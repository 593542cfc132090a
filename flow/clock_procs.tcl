# ============================================================================
# clock_procs.tcl
# Clock tree helpers shared by the tree and shift-mode stages. They read the
# block and its database units from ::block and ::micron.
# ============================================================================

# Database units to microns
proc um {value} { return [expr {double($value) / $::micron}] }

# Placement of a new cell on the nearest row to a point
proc place_cell {inst x y} {
  set dbu_x [expr {round($x * $::micron)}]
  set dbu_y [expr {round($y * $::micron)}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$dbu_x < [$box xMin] || $dbu_x >= [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $dbu_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set box [$best getBBox]
    set site_width [[$best getSite] getWidth]
    set dbu_x [expr {[$box xMin] + ($dbu_x - [$box xMin]) / $site_width * $site_width}]
    set dbu_y [$box yMin]
    $inst setOrient [$best getOrient]
  }
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus PLACED
}

# A buffer on a new clock net, placed at a point; returns the new net
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_cell $inst $x $y
  return $output
}

# Clock pins of registers, clock gates and macros
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register and macro clock pins below a net, through buffers and inverters;
# clock gates end the walk
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match *lgcp* [$master getName]]} continue
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    } elseif {[regexp {_(buf|inv)_} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Latest rising arrival at a pin, over every scene
proc pin_latency {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latency 0.0
  while {[$paths has_next]} {
    set latency [expr {max($latency, [[$paths next] arrival])}]
  }
  $paths finish
  return $latency
}

# INSTANCE/PIN
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# ============================================================================
# eco_reroute.tcl
# Scratch session of the ECO reroute: the changed nets are routed with every
# other net held as it is
# ============================================================================
# The ECO session (flow/eco.tcl, reroute_held in flow/eco_procs.tcl) writes
# the patched layout as DEF, the global routes of the changed nets as guides
# and the list of those nets. This session reads the DEF, makes every other
# net with wires a special net whose wire shapes are special wires, so that
# the detailed router treats them as fixed shapes and cannot move them, and
# routes the changed nets alone. The ECO session then takes the new wires of
# the changed nets into its own database.
#
# Without this, the router of the ECO session moved about 1,200 other nets,
# mostly clock trunks, to route 10 changed nets on run 24; the given-back
# wires of the moved neighbours then met the new wires (1 short and 7 spacing
# violations at sign-off). The held nets are made special here, in a session
# read from the DEF, and not in the ECO session's own database, as the
# sign-off command's closing notes advise (section ECOs: from the .odb the
# router crashes); the .odb way was not tried on this design.
#
# The router of this session does not see every spacing violation between
# its new wires and the held nets' special wires: on run 24 it ended clean,
# and sign-off found 3 Metal2 spacing violations between rerouted and held
# nets. So a second kind of session (ECO_MODE check) reads the whole layout
# back from DEF, with every net as an ordinary net, and runs the router's
# checker in a box around each rerouted net; the pairs of nets that it names
# go back to the ECO session, which routes them again.
#
# Environment: ECO_MODE (route or check), ECO_DEF, ECO_NETS (nets to route,
# or the rerouted nets to check, one name a line), ECO_DRC (the router's or
# the checker's violation report), ECO_OFFENDERS (nets other than ECO_NETS
# named in a violation with one of them). Route mode also: ECO_GUIDES (global
# routes of every net), ECO_OUT (database with the routed nets).

source [file dirname [info script]]/setup.tcl

read_physical_views
read_def $::env(ECO_DEF)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

set block [ord::get_db_block]
set channel [open $::env(ECO_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
if {[llength $changed] == 0} {
  error "ECO reroute: no net in $::env(ECO_NETS)"
}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO reroute: net $name is not in the DEF"
  }
}

# Violations of a router or checker report: their count, and the pairs of
# nets that they name. A violation within one net is counted apart and not
# acted on: the checker's reports of sign-off's routing check on run 24's
# layout hold such markers on nets that no ECO touched, and its list of
# violations names only pairs of nets.
proc report_violations {report} {
  if {![file exists $report]} {
    error "ECO reroute: no report $report"
  }
  set count 0
  set single 0
  set pairs {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      set nets {}
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      set nets [lsort -unique $nets]
      if {[llength $nets] < 2} {
        incr single
      } else {
        lappend pairs $nets
      }
    }
  }
  close $channel
  return [list $count $single $pairs]
}

# Nets other than the given ones that a violation names with one of them
proc offenders_of {pairs names} {
  set result {}
  foreach pair $pairs {
    set touched 0
    foreach name $pair {
      if {$name in $names} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    foreach name $pair {
      if {$name ni $names} {
        lappend result $name
      }
    }
  }
  return [lsort -unique $result]
}

proc write_names {path names} {
  set channel [open $path w]
  puts $channel [join $names \n]
  close $channel
}

# Bounding box of a wire's shapes
proc wire_box {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$box eq {}} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  if {$box eq {}} {
    error "ECO reroute check: a wire without shapes"
  }
  return $box
}

# Overlapping boxes merged into their bounding box, as long as that box's
# area stays within the limit; a box over the limit stays as it is
proc merge_boxes {boxes limit} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index 0
      set placed 0
      foreach other $result {
        lassign $other a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          set u0 [expr {min($x0, $a0)}]
          set v0 [expr {min($y0, $b0)}]
          set u1 [expr {max($x1, $a1)}]
          set v1 [expr {max($y1, $b1)}]
          if {double($u1 - $u0) * double($v1 - $v0) <= $limit} {
            lset result $index [list $u0 $v0 $u1 $v1]
            set placed 1
            set merged 1
            break
          }
        }
        incr index
      }
      if {!$placed} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Check mode
# ----------------------------------------------------------------------------
if {$::env(ECO_MODE) eq "check"} {
  if {[$block getGCellGrid] eq "NULL"} {
    error "ECO reroute check: the DEF has no GCELLGRID for the checker"
  }
  # Only the nets of the route session just taken into the layout have new
  # wires since the last check (reroute_held in flow/eco_procs.tcl): every
  # other rerouted net kept the wires that an earlier check saw, and a pair
  # of them in violation was named then. So only the boxes of that session's
  # nets are checked; the first check covers every rerouted net. Run 44's
  # seventh check took 67 minutes over all 1,212 rerouted nets, 124 of which
  # had new wires.
  set routed_nets [file join [file dirname $::env(ECO_NETS)] \
    [string map {_check_ _route_} [file tail $::env(ECO_NETS)]]]
  if {$routed_nets eq $::env(ECO_NETS) || ![file exists $routed_nets]} {
    error "ECO reroute check: no list of the route session's nets beside $::env(ECO_NETS)"
  }
  set channel [open $routed_nets]
  set routed [split [string trim [read $channel]] \n]
  close $channel
  foreach name $routed {
    if {$name ni $changed} {
      error "ECO reroute check: $name of $routed_nets is not among the rerouted nets"
    }
  }
  set units [$block getDbUnitsPerMicron]
  set margin [expr {5 * $units}]
  set boxes {}
  foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "ECO reroute check: net $name has no wire"
    }
    lassign [wire_box $wire] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  # Each checker call costs about 3.9 s however small its box (median of
  # run 44's first check, 1,151 boxes in 77 minutes), and the rerouted nets
  # lie close together. So overlapping boxes are merged into their common
  # bounding box while that stays within 150 x 150 um; a merged box covers
  # every marker of the boxes in it. On the layout of run 44's first check
  # the 110 merged boxes took 17 minutes and named the same 58 pairs.
  set boxes [merge_boxes $boxes [expr {150.0 * $units * 150.0 * $units}]]
  set pairs {}
  set count 0
  set single 0
  set index 0
  foreach box $boxes {
    incr index
    set report $::env(ECO_DRC).$index
    file delete $report
    drt::check_drc -box $box -output_file $report
    lassign [report_violations $report] box_count box_single box_pairs
    incr count $box_count
    incr single $box_single
    lappend pairs {*}$box_pairs
  }
  set pairs [lsort -unique $pairs]
  set offenders [offenders_of $pairs $changed]
  set mine {}
  foreach pair $pairs {
    foreach name $pair {
      if {$name in $changed} {
        lappend mine $pair
        break
      }
    }
  }
  set channel [open $::env(ECO_DRC) w]
  foreach pair $mine {
    puts $channel $pair
  }
  close $channel
  write_names $::env(ECO_OFFENDERS) $offenders
  puts "ECO reroute check: [llength $changed] rerouted nets, [llength $routed] with new wires in\
    [llength $boxes] boxes, $count markers in them ($single within one net), [llength $mine] pairs with a rerouted net: $mine"
  exit
}

# ----------------------------------------------------------------------------
# Route mode
# ----------------------------------------------------------------------------

# The patches of the nets' wires in the DEF (RECT in the NETS section), by
# net name. dbWirePathItr, which takes the held wires apart below, does not
# return them: on run 44's layout the held net g_slot[1].addr[6] lost its
# Metal3 patch of 0.57 x 0.2 um at a Via2_YX, the router put a rerouted
# net's wire across it, and the check session found the short.
proc def_patches {path} {
  set patches [dict create]
  set channel [open $path]
  set section 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$section} {
      if {[regexp {^NETS } $line]} {
        set section 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set section 2
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      set name $net
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y x0 y0 x1 y1]} {
      error "ECO reroute: a patch that is not read in $path: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  close $channel
  if {$section != 2} {
    error "ECO reroute: no NETS section in $path"
  }
  return $patches
}

foreach name $changed {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "ECO reroute: net $name still has wires"
  }
}

# Held nets: every signal or clock net that is not to be routed. A net with
# wires gets its wire shapes as special wires; one without (the pad nets of the ports) is made special as it is, so
# that the router leaves it alone.
set held [dict create]
set shapes 0
set patches [def_patches $::env(ECO_DEF)]
set patch_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set held [$net getName] 1
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            error "ECO reroute: via without a definition on net [$net getName]"
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        set tech_layer [[[ord::get_db] getTech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
          error "ECO reroute: patch on an unknown layer $layer on net [$net getName]"
        }
        odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 NONE
        incr shapes
        incr patch_count
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "ECO reroute: [dict size $held] nets with wires held as special nets, $shapes wire shapes\
  ($patch_count patches); [llength $changed] nets to route"

# The router routes the changed nets. The held nets that its violations
# name are written out, so that the ECO session can give them to the next
# scratch session to route as well (reroute_held); any violation stops this
# one without a database. Ten iterations: of run 44's first seven sessions,
# the two that ended clean reached 0 at their seventh, and the five others
# went on to their 24th to 31st with at most 9 fewer violations than at
# their eighth (session 1: 180 to 171) and none at 0, at up to 2.5 minutes
# an iteration.
read_guides $::env(ECO_GUIDES)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 10 -verbose 1
lassign [report_violations $::env(ECO_DRC)] violations single pairs
set offenders [offenders_of $pairs $changed]
write_names $::env(ECO_OFFENDERS) $offenders
puts "ECO reroute: router violations $violations ($single within one net), held nets named\
  [llength $offenders]: $offenders"
if {$violations > 0} {
  error "ECO reroute: the router left $violations violations (report $::env(ECO_DRC))"
}

# Every routed net must have wires
set open {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "ECO reroute: [llength $open] nets left without wires: [lrange $open 0 9]"
}
write_db $::env(ECO_OUT)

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
# Environment: ECO_DEF, ECO_GUIDES (global routes of every net), ECO_NETS
# (nets to route, one name a line), ECO_OUT (database with the routed nets),
# ECO_OFFENDERS (held nets named in the router's violations), ECO_DRC (the
# router's violation report).

source [file dirname [info script]]/setup.tcl

read_physical_views
read_def $::env(ECO_DEF)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

set block [ord::get_db_block]
set channel [open $::env(ECO_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
if {[llength $changed] == 0} {
  error "ECO reroute: no net to route"
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO reroute: net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO reroute: net $name still has wires"
  }
}

# Held nets: every signal or clock net that is not to be routed. A net with
# wires gets its wire shapes as special wires; one without (the pad nets of the ports) is made special as it is, so
# that the router leaves it alone.
set held [dict create]
set shapes 0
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
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "ECO reroute: [dict size $held] nets with wires held as special nets, $shapes wire shapes;\
  [llength $changed] nets to route"

# Violations of the router's report, and the held nets that they name
proc router_violations {report} {
  set count 0
  set nets {}
  if {![file exists $report]} {
    error "ECO reroute: the router wrote no report $report"
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}

# The router routes the changed nets. The held nets that its violations
# name are written out, so that the ECO session can give them to the next
# scratch session to route as well (reroute_held); any violation stops this
# one without a database.
read_guides $::env(ECO_GUIDES)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 30 -verbose 1
lassign [router_violations $::env(ECO_DRC)] violations named
set offenders {}
foreach name $named {
  if {[dict exists $held $name]} {
    lappend offenders $name
  }
}
set channel [open $::env(ECO_OFFENDERS) w]
puts $channel [join $offenders \n]
close $channel
puts "ECO reroute: router violations $violations, held nets named [llength $offenders]: $offenders"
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

# ============================================================================
# chains.tcl
# Scan chain stitching by placed location
# ============================================================================

# Sourced after global placement, with the functional constraints loaded.
set chain_count  2
set band_height  40.0
set lockup_latch sg13g2_dllrq_1

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The net that a pad hands to the core, and the pad's core-side pin
proc pad_core_pin {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

# Registers that sample another clock, a port or a constant: a synchronizer's
# first stage among them must not end a chain. Neither may a register behind a
# clock gate, since the clock tree stage hangs a chain's last register on its
# region's tap. The tuner registers are those on tnr_clk.
proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set first_stage [dict create]
set gated_clock [dict create]
set tuner [dict create]
foreach cell [get_cells -filter "ref_name == $scan_flop" *] {
  set clocks [clock_names [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  set data [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
  set sampled [expr {[llength [get_ports -quiet -of_objects $data]] > 0}]
  foreach driver [get_pins -quiet -of_objects $data -filter "direction == output"] {
    set source [get_cells -of_objects $driver]
    set source_clock [get_pins -quiet -of_objects $source -filter "lib_pin_name == CLK"]
    if {[string match sg13g2_tie* [get_property $source ref_name]]} {
      set sampled 1
    } elseif {[llength $source_clock] && [clock_names $source_clock] ne $clocks} {
      set sampled 1
    }
  }
  set gated 0
  set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set gated 1
    }
  }
  set inst [sta::sta_to_db_inst $cell]
  dict set first_stage $inst $sampled
  dict set gated_clock $inst $gated
  dict set tuner $inst [expr {$clocks eq "tnr_clk"}]
}

# Clock groups. A scan link between registers of two clock trees carries the
# skew between the trees at the fast corner, and in release 1.2's gated
# netlist most registers sit behind a clock gate of their own bank: on run
# 33's stitching by place alone 5,528 of 10,288 links joined two trees and
# the shift-mode hold repair took 1,467 buffers, against 57 on the 4,760
# links inside one tree. Registers are therefore grouped by the net on their
# clock pin before the tree (a gate's output, a clock multiplexer's, or the
# core clock), and the core clock's free registers further by bands of
# group_band um, which stay near one region tap of the tree.
set group_band 160.0
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    lassign [$inst getLocation] x y
    append name /[expr {int(($y / double($::micron)) / $::group_band)}]
  }
  return $name
}

# Snake position of a point: bands from north to south, east and west in
# turn, so that the last band runs westwards along the south edge towards the
# scan pads
proc snake_key {x y} {
  set band [expr {int(($y / double($::micron)) / $::band_height)}]
  return [list [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
}
proc snake_compare {a b} {
  foreach i {0 1} {
    set d [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$d != 0} {
      return [expr {$d < 0 ? -1 : 1}]
    }
  }
  return 0
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  dict lappend groups [clock_group $inst] $inst
}

# Groups follow the snake by their centre; inside a group each register
# takes the nearest one left, from where the last group ended.
set keyed {}
dict for {name members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  lappend keyed [list [snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $name]
}
set keyed [lsort -command {apply {{a b} { snake_compare [lindex $a 0] [lindex $b 0] }}} $keyed]
set die [$block getDieArea]
set cursor_x [$die xMin]
set cursor_y [$die yMax]
set order {}
set group_of [dict create]
foreach entry $keyed {
  set name [lindex $entry 1]
  set left [dict get $groups $name]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] cursor_x cursor_y
    lappend order $inst
    dict set group_of $inst $name
  }
}
puts "Chains: [dict size $groups] clock groups of scan registers"

# Tuner segment, in the same order, and the core registers around it
set core_order {}
set segment {}
set segment_position 0
foreach inst $order {
  if {[dict get $tuner $inst]} {
    if {![llength $segment]} {
      set segment_position [llength $core_order]
    }
    lappend segment $inst
  } else {
    lappend core_order $inst
  }
}

# The tuner registers span over a millimetre from north to south. The segment
# runs south through the half on the side of its first register and back
# north through the other, so that it rejoins the core path near its entry.
if {[llength $segment]} {
  set segment_x [lmap inst $segment { lindex [$inst getLocation] 0 }]
  set middle [lindex [lsort -integer $segment_x] [expr {[llength $segment_x] / 2}]]
  set first_west [expr {[lindex [[lindex $segment 0] getLocation] 0] < $middle}]
  set outward {}
  set homeward {}
  foreach inst $segment {
    if {([lindex [$inst getLocation] 0] < $middle) == $first_west} {
      lappend outward $inst
    } else {
      lappend homeward $inst
    }
  }
  set segment [concat $outward [lreverse $homeward]]
}

# Chain lengths, chain 0 holding the tuner segment
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set core_members($chain) {}
}
incr quota(0) -[llength $segment]

# Core registers are dealt along the path in runs of one clock group, at most
# run_length long, each to the chain that is furthest behind its quota, so
# every chain follows the same path and ends beside the scan pads. A run that
# would take a chain past its quota is split there and its rest dealt on, so
# that every chain ends at its quota and the chains differ by one register at
# most (run 37, dealt in whole runs, ended at 5,149 and 5,141). The segment
# enters chain 0 where its first register falls on the path.
set run_length 64
set segment_index 0
set dealt 0
set runs {}
set run {}
foreach inst $core_order {
  if {[llength $run] && ([llength $run] >= $run_length
      || [dict get $group_of $inst] ne [dict get $group_of [lindex $run 0]])} {
    lappend runs $run
    set run {}
  }
  lappend run $inst
}
if {[llength $run]} {
  lappend runs $run
}
foreach run $runs {
  while {[llength $run]} {
    set next 0
    for {set chain 1} {$chain < $chain_count} {incr chain} {
      if {[llength $core_members($chain)] * $quota($next) < [llength $core_members($next)] * $quota($chain)} {
        set next $chain
      }
    }
    set room [expr {$quota($next) - [llength $core_members($next)]}]
    if {$room <= 0} {
      error "chains: no chain has room for [llength $run] registers"
    }
    set take [expr {min($room, [llength $run])}]
    foreach inst [lrange $run 0 [expr {$take - 1}]] {
      lappend core_members($next) $inst
      if {[incr dealt] <= $segment_position} {
        set segment_index [llength $core_members(0)]
      }
    }
    set run [lrange $run $take end]
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $core_members($chain)

  # A synchronizer's first stage and a gated register are kept off every chain end
  set last [expr {[llength $members] - 1}]
  while {[dict get $first_stage [lindex $members $last]] || [dict get $gated_clock [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  # The segment has a core register on each side. Its exit needs no latch,
  # because the late tuner clock launches into the early core clock there.
  # That adds the tuner insertion delay to the hold margin and takes it from
  # the 40 ns shift period, which has room for it.
  set entry -1
  if {$chain == 0 && [llength $segment]} {
    set entry [expr {min(max($segment_index, 1), [llength $members] - 1)}]
    set members [linsert $members $entry {*}$segment]
  }

  set previous [[pad_core_pin scan_in\[$chain\]] getNet]
  set index 0
  foreach inst $members {
    # Lockup latch into the segment. In shift mode the tuner registers take
    # scan_clk through the tuner clock multiplexer and their own tree, over a
    # nanosecond after the core registers. The latch is open while the core
    # clock is low, so the data reaches the segment half a period after its
    # launch. It clears with its launching register.
    if {$index == $entry} {
      set launch [lindex $members [expr {$index - 1}]]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [[$launch findITerm RESET_B] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      $latch setOrient [$inst getOrient]
      $latch setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
      puts "Chain $chain: tuner segment of [llength $segment] registers from [$inst getName],\
        [$latch getName] after [$launch getName]"
    }

    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
    incr index
  }

  # The chain output replaces whatever drove the scan_out pad
  set pad_input [pad_core_pin scan_out\[$chain\]]
  set old_net [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $previous
  if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
  lappend chain_lengths [llength $members]
}

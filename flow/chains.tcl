# ============================================================================
# chains.tcl
# Scan chain stitching by placed location
# ============================================================================

# Sourced after global placement, with the functional constraints loaded.
set chain_count 2
set band_height 40.0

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
# first stage among them must not end a chain.
proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set first_stage [dict create]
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
  dict set first_stage [sta::sta_to_db_inst $cell] $sampled
}

# Order along bands from north to south, east and west in turn, so that the
# last band runs westwards along the south edge towards the scan pads
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  lassign [$inst getLocation] x y
  set band [expr {int(($y / double($micron)) / $band_height)}]
  set along [expr {$band % 2 ? $x : -$x}]
  lappend placed [list [expr {-$band}] $along $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]

# Registers are dealt to the chains in turn along that order, so both chains
# follow the same path and end beside the scan pads. A synchronizer's first
# stage is kept off every chain end.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  for {set index $chain} {$index < [llength $order]} {incr index $chain_count} {
    lappend members [lindex $order $index]
  }
  set last [expr {[llength $members] - 1}]
  while {[dict get $first_stage [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [[pad_core_pin scan_in\[$chain\]] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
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

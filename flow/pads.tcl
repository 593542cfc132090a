# ============================================================================
# pads.tcl
# Pad ring: 13 pads per edge in the planned order
# ============================================================================

# Edges in the order of the pad plan: north and south from west to east, west
# and east from north to south. A port name stands for the pad on that port,
# a supply name for one supply pad of that kind.
set pad_edges {
  north {IOVDD core_clk IOVSS rst_n VDD VSS IOVDD IOVSS VDD VSS IOVDD IOVSS IOVDD}
  west  {VDD tnr_agc tnr_frame tnr_data[7] tnr_data[6] tnr_data[5] tnr_data[4] tnr_clk
         tnr_data[3] tnr_data[2] tnr_data[1] tnr_data[0] VSS}
  east  {VDD IOVDD IOVSS host_frame host_data[3] host_data[2] host_clk host_data[1]
         host_data[0] IOVSS IOVDD IOVSS VSS}
  south {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_en test_mode VDD VSS
         jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo}
}
array set supply_master {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set seal_ring    70.0
set bond_pad     70.0
set io_length    180.0
set pads_on_edge 13

# Supply pads by kind, those named after their edge first
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  foreach kind [array names supply_master] {
    if {[[$inst getMaster] getName] eq $supply_master($kind)} {
      lappend supply_pads($kind) $inst
    }
  }
}

proc take_supply_pad {kind edge} {
  set pads $::supply_pads($kind)
  set index [lsearch -glob [lmap inst $pads { $inst getName }] *_${edge}_*]
  if {$index < 0} {
    set index 0
  }
  if {![llength $pads]} {
    error "no $kind pad left for the $edge edge"
  }
  set ::supply_pads($kind) [lreplace $pads $index $index]
  return [lindex $pads $index]
}

proc signal_pad {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

# Sites
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring + $bond_pad}]

# Pads centred on equal slots between the corner cells
set ring_start [expr {$seal_ring + $bond_pad + $io_length}]
set pad_pitch  [expr {($die_side - 2 * $ring_start) / $pads_on_edge}]
foreach {edge names} $pad_edges {
  set row IO_[string toupper $edge]
  set slot 0
  foreach name $names {
    if {[info exists supply_master($name)]} {
      set inst [take_supply_pad $name $edge]
    } else {
      set inst [signal_pad $name]
    }
    set centre [expr {$ring_start + ($slot + 0.5) * $pad_pitch}]
    if {$edge in {west east}} {
      set centre [expr {$die_side - $centre}]
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    place_pad -row $row -location [expr {$centre - $width / 2}] [$inst getName]
    incr slot
  }
}
foreach kind [array names supply_pads] {
  if {[llength $supply_pads($kind)]} {
    error "[llength $supply_pads($kind)] $kind pads have no slot"
  }
}

# Pad supply pins join the chip supplies before the ring is abutted
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Corners, fill and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

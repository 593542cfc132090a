# ============================================================================
# scan.tcl
# Scan flip-flop replacement ahead of the power grid
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db floorplan]
design_settings
read_sdc constraints/shift.sdc

set block [ord::get_db_block]

# The net that a pad hands to the core
proc core_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
}

# Registers that shift on scan_clk. The TAP and any register on a derived
# clock have no edge of scan_clk and stay off the chains.
set flops {}
foreach cell [all_registers -cells -rise_clock scan_clk] {
  if {[get_property $cell ref_name] eq $flop} {
    lappend flops [sta::sta_to_db_inst $cell]
  }
}

# Swap each for the scan flip-flop, keeping its name and nets
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [core_net scan_en]
foreach inst $flops {
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $links {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
}

set report [open $build_dir/reports/scan.txt w]
puts $report [format "%-28s %8d" "scan flip-flops" [llength $flops]]
puts $report [format "%-28s %8d" "flip-flops left" [llength [get_cells -quiet -filter "ref_name == $flop" *]]]
close $report

write_db [stage_db scan]

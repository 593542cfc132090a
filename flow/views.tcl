# ============================================================================
# views.tcl
# Hand-off views of the final layout, one session each
# ============================================================================

# The stages know only the slow and fast corners, so the typical corner's
# libraries are named here, before the kit is read.
set corner_suffix(typ) {typ_1p20V_25C}
set io_suffix(typ)     {typ_1p2V_3p3V_25C}
set sram_suffix(typ)   {typ_1p20V_25C}

source [file dirname [info script]]/setup.tcl

read_db [stage_db final]
design_settings

set views $build_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Liberty and SPEF of one corner
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded (VIEW_CORNER), because with two
# corners in one session the fast view takes the slow clock-to-output.
#
# The model relates an output only to a clock whose source is an input port.
# host_clk is defined at its own output pin and host_launch at the divider
# multiplexer, so the model would carry an arc from host_clk to itself, which
# OpenSTA flags on reading (STA-1212). Both clocks are removed for the model
# alone, and the host port timing is handed off in the SDC.
#
# write_timing_model counts an input's driving cell into every arc from that
# input, so the board driver would be counted twice once the integrator sets
# its own. The model is written from the func constraints without it.
if {$::env(VIEW) eq "timing"} {
  set corner $corner_suffix($::env(VIEW_CORNER))
  set source [open constraints/func.sdc]
  set model_sdc $build_dir/reports/func_model.$corner.sdc
  set target [open $model_sdc w]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {$dropped == 0} {
    error "no set_driving_cell line found in constraints/func.sdc"
  }
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $views/$top.$corner.spef

  delete_generated_clock [get_clocks {host_clk host_launch}]
  write_timing_model -library_name ${top}_$corner $views/$top.$corner.lib
}

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
# Masters without a signal pin (core fill, decap, pad fillers and corners)
# and the bond pads, which have no timing or simulation model, are left out.
# The supply pads stay, unconnected, so that every pad cell is listed.
if {$::env(VIEW) eq "design"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {($signals == 0 && [$master getType] ne "PAD_POWER") || [$master isCover]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "VIEWS masters left out of the netlist: [lsort $physical]"
  write_verilog -remove_cells $physical $views/$top.v

  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
if {$::env(VIEW) eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/$top.$mode.sdc
}

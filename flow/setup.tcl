# ============================================================================
# setup.tcl
# Views, corners and run settings for the OpenROAD stages
# ============================================================================

source [file dirname [info script]]/kit.tcl

set top       $::env(TOP)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Corners
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $stdcell_lib($corner)
  read_liberty -corner $corner $io_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_view $master lib $corner]
  }
}

# Physical views, for a stage that starts from the netlist
proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::stdcell_lef
  foreach lef $::io_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [macro_view $master lef]
  }
}
# Settings that need the design, for every stage once it is loaded
proc design_settings {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# The functional constraints, with scan_en and scan_in left free so that the
# scan enable net is buffered and shift paths are repaired with the others.
# Their hold against the clock at the pin, and their paths to the registers
# that scan_clk reaches only in shift, belong to the shift stage. Once the
# trees are built, every stage times them propagated.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set_input_delay -clock core_clk 0.0 [get_ports {scan_en scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
  set_false_path -from [get_ports {scan_en scan_in[*]}] -to [get_clocks {tnr_clk host_launch jtag_tck}]
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Both corners must still be known to the timer. In run 19 the clock and
# global-route stages lost the slow corner part way (STA-0134 at their
# reports), so their balance and setup repair ran at the fast corner alone.
# The loss did not recur in three reruns of the clock stage, so every repair
# and every database write looks for it and stops the stage.
proc check_corners {step} {
  foreach corner $::corner_names {
    if {[sta::find_scene $corner] eq "NULL"} {
      error "the timer lost the $corner corner before $step"
    }
  }
}

# Global-route capacity. Metal2 is held back most, since pin access and the
# followpin vias crowd it and a crowded Metal2 slows detailed routing most.
# Metal2 and Metal4 also carry every wire through the corridors between the
# macros, so they are held back less than the stock figures for a design
# without macro walls. The ECO stage routes with the same figures, since
# guides from other figures sent the detailed router of run 20's ECO round
# wires that had not changed (3,217 violations after its first pass).
proc routing_capacity {} {
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.10
}

# Database of a stage, build/flow/STAGE/TOP.odb
proc stage_db {stage} {
  check_corners "writing the $stage database"
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage/$::top.odb
}

# Electrical repair. test_mode reaches every clock gate and reset bypass, and
# the repair leaves a net under case analysis alone, so the case analysis is
# lifted while the repair runs.
#
# A single-strength gate (nand4_1, a22oi_1) or flip-flop on a few hundred
# microns of wire stays at about 1 ns of slew and 1 ns of delay, and setup
# repair cannot buffer (its buffering strings long chains). Release 1.1 held
# every net to 0.5 ns for that, which took 7,782 repeaters that no limit of
# the kit asks for. FLOW_REPAIR=drivers repairs to the kit's Liberty limits
# instead, with repeaters and fanout trees from sg13g2_buf_2 up, and gives
# each driver whose net stays over 0.5 ns the next larger drive of its family.
set ::repair_mode [expr {[info exists ::env(FLOW_REPAIR)] ? $::env(FLOW_REPAIR) : "transition"}]

proc repair_electrical {args} {
  check_corners repair
  unset_case_analysis [get_ports test_mode]
  if {$::repair_mode eq "drivers"} {
    set_dont_use sg13g2_buf_1
    repair_design {*}$args
    unset_dont_use sg13g2_buf_1
  } else {
    set_max_transition 0.5 [current_design]
    repair_design {*}$args
  }
  set_case_analysis 0 [get_ports test_mode]
  if {$::repair_mode eq "drivers"} {
    puts "Slow-net drivers upsized: [upsize_slow_drivers 0.5]"
  }
}

# Drivers of data nets whose slew exceeds the limit take the next larger drive
# of their family, up to 16, in passes until none does
proc upsize_slow_drivers {limit} {
  set upsized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
      if {[get_property $pin slew_max] <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [[$driver getInst] getMaster]
      }
    }

    # The resizer's own command keeps the timer's view of each cell current
    set changed 0
    dict for {name master} $drivers {
      if {![regexp {^(sg13g2_.+_)([0-9]+)$} [$master getName] -> family drive]} continue
      if {[regexp {lgcp|tie|antenna} $family]} continue
      foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL"} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$family$size] 0]
          incr changed
          break
        }
      }
    }
    incr upsized $changed
    if {$changed == 0} break
  }
  return $upsized
}

# ============================================================================
# flow_additions.tcl
# Stage databases listed, and electrical repairs replayed
# ============================================================================
#
# Usage: TOP=ratingen ADDITIONS_FLOW=FOLDER ADDITIONS_OUT=FOLDER ADDITIONS_MODE=dump \
#          openroad -no_init -no_splash -threads 1 -exit scripts/flow_additions.tcl
#        ADDITIONS_MODE=replay ADDITIONS_STAGE=STAGE ADDITIONS_LIMIT=flow|kit, with
#          BUILD_DIR and THREADS set as for a flow stage
# scripts/flow_additions.py runs both modes and writes the table.

set root [file normalize [file dirname [info script]]/..]
set flow_dir [file normalize $::env(ADDITIONS_FLOW)]
set out_dir  [file normalize $::env(ADDITIONS_OUT)]
set mode     $::env(ADDITIONS_MODE)
cd $root

# Databases in the order that flow/flow.mk and the stage scripts write them
set stages {
  floorplan scan pdn gpl place cts_tree cts grt_route grt_repair grt
  route_drt route eco_shift eco_route eco final
}

proc stage_path {stage} {
  set path $::flow_dir/$stage/$::env(TOP).odb
  if {![file isfile $path]} {
    error "no database for the $stage stage: $path"
  }
  return $path
}

proc open_stage {stage} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [stage_path $stage]
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "the $stage database holds no block"
  }
  return $db
}

proc centre {box micron} {
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
       [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# ----------------------------------------------------------------------------
# Dump of one stage
# ----------------------------------------------------------------------------
# I name master type x y (cell centre), P inst pin x y (macro and pad pins),
# N net sigtype inst:pin:direction ..., and a closing line that the
# post-processing requires. Fill, pad fill and bond pads are only counted.
proc dump_stage {stage} {
  set db [open_stage $stage]
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  file mkdir $::out_dir/dump
  set path $::out_dir/dump/$stage.txt
  set out [open $path.part w]
  set skipped [dict create]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER PAD_SPACER COVER}} {
      dict incr skipped "$type [$master getName]"
      continue
    }
    puts $out "I [$inst getName] [$master getName] $type [join [centre [$inst getBBox] $micron]]"
    if {[$master isBlock] || [$master isPad]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          puts $out "P [$inst getName] [[$iterm getMTerm] getName] [join [centre [$iterm getBBox] $micron]]"
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]:[[$iterm getMTerm] getName]:[$iterm getIoType]
    }
    foreach bterm [$net getBTerms] {
      lappend pins PORT:[$bterm getName]:[$bterm getIoType]
    }
    puts $out "N [$net getName] [$net getSigType] [join $pins { }]"
  }

  dict for {cell count} $skipped {
    puts $out "S $cell $count"
  }
  puts $out "E $stage"
  close $out
  file rename -force $path.part $path
  odb::dbDatabase_destroy $db
  puts "ADDITIONS dump $stage"
}

if {$mode eq "dump"} {
  foreach stage $stages {
    dump_stage $stage
  }
  set out [open $out_dir/dump/stages.txt w]
  puts $out [join $stages \n]
  close $out
  exit
}
if {$mode ne "replay"} {
  error "ADDITIONS_MODE must be dump or replay, not $mode"
}

# ----------------------------------------------------------------------------
# Replay of a stage's electrical repair
# ----------------------------------------------------------------------------
# The global placement stage's repair runs again on the power grid database
# with every cell moved to its globally placed location, which repeats the
# stage's repair exactly. Later stages save no database just ahead of their
# repair, so their own repair buffers are taken out of the stage database
# and the cells that the stage resized get their earlier masters back.
# ADDITIONS_LIMIT=flow repeats the flow's call, with its 0.5 ns transition
# limit. ADDITIONS_LIMIT=kit holds the Liberty limits alone, with the same
# margins.
set stage  $::env(ADDITIONS_STAGE)
set limit  $::env(ADDITIONS_LIMIT)
set margins(gpl)        {}
set margins(place)      {-slew_margin 20 -cap_margin 20}
set margins(cts_tree)   {-slew_margin 20 -cap_margin 20}
set margins(grt_repair) {-slew_margin 20 -cap_margin 20}
set clock_layers(gpl)        Metal2-Metal5
set clock_layers(place)      Metal2-Metal5
set clock_layers(cts_tree)   Metal2-Metal4
set clock_layers(grt_repair) Metal2-Metal4
if {![info exists margins($stage)] || $limit ni {flow kit}} {
  error "no replay of $stage with the $limit limits"
}
set input [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]
set repair_pattern {^(wire|fanout|load_slew|max_cap)[0-9]+$}

source flow/setup.tcl

if {$stage eq "gpl"} {
  read_db [stage_path $input]
  set block [ord::get_db_block]
  set placed_db [open_stage $stage]
  set placed [[$placed_db getChip] getBlock]
  foreach inst [$block getInsts] {
    set source [$placed findInst [$inst getName]]
    if {$source eq "NULL"} {
      continue
    }
    $inst setOrient [$source getOrient]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus [$source getPlacementStatus]
  }
  odb::dbDatabase_destroy $placed_db
} else {
  read_db [stage_path $stage]
  set block [ord::get_db_block]
  set earlier_db [open_stage $input]
  set earlier [[$earlier_db getChip] getBlock]
  set repair_buffers {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set source [$earlier findInst $name]
    if {$source eq "NULL"} {
      if {[regexp $repair_pattern $name]} {
        lappend repair_buffers $inst
      }
    } elseif {[[$source getMaster] getName] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [[$source getMaster] getName]]
      incr restored
    }
  }
  odb::dbDatabase_destroy $earlier_db
}

design_settings
if {$stage in {cts_tree grt_repair}} {
  set ::clock_tree_built 1
}
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock $clock_layers($stage)

# An empty list would make remove_buffers take every buffer of the design
if {$stage ne "gpl"} {
  if {[llength $repair_buffers] == 0} {
    error "the $stage database holds no repair buffer of its own"
  }
  set names [lmap inst $repair_buffers { $inst getName }]
  set count [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "$removed buffers removed from the $stage database, not [llength $names]"
  }
  puts "ADDITIONS $stage: $removed repair buffers removed, $restored masters restored"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The global route stage repairs on global-route parasitics, with the
# stage's own layer capacity and the Metal5 keep-out that its database holds
if {$stage eq "grt_repair"} {
  routing_capacity
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
if {$limit eq "flow"} {
  repair_electrical {*}$margins($stage)
} else {
  check_corners repair
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$margins($stage)
  set_case_analysis 0 [get_ports test_mode]
}

# The driver pin or port above each new buffer, through other new buffers
proc root_of {inst} {
  while 1 {
    if {[$inst findITerm A] eq "NULL"} {
      error "new cell [$inst getName] is no buffer"
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "PORT:[[lindex $bterms 0] getName]" : "NONE:[$net getName]"}]
    }
    set inst [$driver getInst]
    if {![dict exists $::before [$inst getName]]} {
      continue
    }
    return [$inst getName]:[[$driver getMTerm] getName]
  }
}

file mkdir $out_dir/replay
set path $out_dir/replay/${stage}_$limit.txt
set out [open $path.part w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $out "B [$inst getName] [[$inst getMaster] getName] [root_of $inst]"
  }
}
puts $out "E $stage $limit"
close $out
file rename -force $path.part $path

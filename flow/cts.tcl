# ============================================================================
# cts.tcl
# Clock trees, port budgets after the tree, setup and hold repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db place]
design_settings
read_constraints

# Macros block Metal1 to Metal4, so clock nets held to Metal2 to Metal4 run
# in the channels and the west strip and never cross a macro. Metal5 over the
# macros stays with the supply straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Tuner clock multiplexer
# ----------------------------------------------------------------------------
# Placement pulls the multiplexer toward the core clock pad, its shift-mode
# input. In run 13 it sat about a millimetre from the tuner clock pad and
# drove the 0.15 pF wire to the tree's root itself, which cost 1.26 ns of the
# 3.5 ns insertion budget in the pad's output and the multiplexer. It is
# fixed at the core edge beside the pad's core-side pin, and a strong driver
# beside it takes the wire to the root.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad_pin [[$block findInst u_pad_tnr_clk] findITerm p2c]
set clock_mux [$block findInst u_core.u_tnr_clk_mux.u_cell]
set pad_y [[$pad_pin getBBox] yCenter]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y <= $pad_y && $pad_y < $row_y + [[$row getSite] getHeight]} {
    break
  }
}
set site_width [[$row getSite] getWidth]
set mux_x [expr {$row_x + 4 * $site_width}]
$clock_mux setOrient [$row getOrient]
$clock_mux setLocation $mux_x $row_y
$clock_mux setPlacementStatus FIRM

# The driver is a pair of inverters, since the tree builder leaves a net
# alone that a buffer already drives (CTS-0105).
set mux_net [[$clock_mux findITerm X] getNet]
set x [expr {$mux_x + [[$clock_mux getMaster] getWidth]}]
foreach {name master} {tnr_clk_pad_inverter sg13g2_inv_4 tnr_clk_pad_driver sg13g2_inv_16} {
  set x [expr {$x + 2 * $site_width}]
  set inverter($name) [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inverter($name) setOrient [$row getOrient]
  $inverter($name) setLocation $x $row_y
  $inverter($name) setPlacementStatus FIRM
  set x [expr {$x + [[$inverter($name) getMaster] getWidth]}]
}
set mux_drive [odb::dbNet_create $block tnr_clk_mux_drive]
set inverted  [odb::dbNet_create $block tnr_clk_inverted]
[$clock_mux findITerm X] disconnect
[$clock_mux findITerm X] connect $mux_drive
[$inverter(tnr_clk_pad_inverter) findITerm A] connect $mux_drive
[$inverter(tnr_clk_pad_inverter) findITerm Y] connect $inverted
[$inverter(tnr_clk_pad_driver) findITerm A] connect $inverted
[$inverter(tnr_clk_pad_driver) findITerm Y] connect $mux_net
foreach net [list $mux_drive $inverted $mux_net] {
  $net setSigType CLOCK
}
global_connect
detailed_placement
puts "CTS tuner clock multiplexer at [$clock_mux getLocation], driver at [$inverter(tnr_clk_pad_driver) getLocation]"

# ----------------------------------------------------------------------------
# Regions between the macro bands
# ----------------------------------------------------------------------------
# Macros block Metal2 to Metal4, the clock layers, so a clock net whose pins
# lie on both sides of a band is routed round it: in run 16 one such net
# carried 0.785 pF and gave 1.64 ns. The core is cut into a channel between
# each pair of bands and four slabs of the west strip, each gets a tree of its
# own, and a spine in the strip feeds them.
set halo 40.0
set core [$block getCoreArea]
source [file dirname [info script]]/clock_procs.tcl

set band_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [um [$box yMin]]
  set found 0
  for {set index 0} {$index < [llength $band_boxes]} {incr index} {
    lassign [lindex $band_boxes $index] bx0 by0 bx1 by1
    if {abs($by0 - $y0) < 1.0} {
      lset band_boxes $index [list [expr {min($bx0, [um [$box xMin]])}] $by0 [expr {max($bx1, [um [$box xMax]])}] [expr {max($by1, [um [$box yMax]])}]]
      set found 1
    }
  }
  if {!$found} {
    lappend band_boxes [list [um [$box xMin]] $y0 [um [$box xMax]] [um [$box yMax]]]
  }
}
set band_boxes [lsort -real -decreasing -index 1 $band_boxes]

set channels {}
set slab_tops {}
for {set index 0} {$index < [llength $band_boxes] - 1} {incr index} {
  lassign [lindex $band_boxes $index] ax0 ay0 ax1 ay1
  lassign [lindex $band_boxes [expr {$index + 1}]] bx0 by0 bx1 by1
  lappend channels [list [expr {min($ax0, $bx0) - $halo}] [expr {$by1 + $halo}] [expr {$ay0 - $halo}]]
  lappend slab_tops [expr {($by0 + $by1) / 2.0}]
}
set spine_x [expr {[tcl::mathfunc::min {*}[lmap channel $channels { lindex $channel 0 }]] - 30.0}]
set strip_x [expr {0.5 * ([um [$core xMin]] + [tcl::mathfunc::min {*}[lmap channel $channels { lindex $channel 0 }]])}]

# Region of a point: c<N> inside channel N, s<N> in the strip beside it
proc clock_region {x y} {
  for {set index 0} {$index < [llength $::channels]} {incr index} {
    lassign [lindex $::channels $index] x0 y0 y1
    if {$x >= $x0 && $y >= $y0 && $y <= $y1} {
      return c$index
    }
  }
  set slab 0
  foreach top $::slab_tops {
    if {$y >= $top} break
    incr slab
  }
  return s[expr {min($slab, [llength $::channels] - 1)}]
}

# A macro's clock pin lies on its pin edge, in the channel that it faces
proc iterm_region {iterm} {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$iterm getInst] isBlock]} {
    for {set index 0} {$index < [llength $::channels]} {incr index} {
      lassign [lindex $::channels $index] x0 y0 y1
      if {$y >= $y0 - $::halo - 1.0 && $y <= $y1 + $::halo + 1.0} {
        return c$index
      }
    }
  }
  return [clock_region $x $y]
}

proc region_point {region} {
  set index [string range $region 1 end]
  lassign [lindex $::channels $index] x0 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  if {[string index $region 0] eq "c"} {
    return [list [expr {$x0 + 10.0}] $y]
  }
  return [list $::strip_x $y]
}

# ----------------------------------------------------------------------------
# Gated and local clocks
# ----------------------------------------------------------------------------
# A gated clock whose registers lie in more than one channel is moved into the
# strip between them and drives a buffer at the west end of each channel.
# Registers in the strip stay on the gate's own net.
set clock_nets {}
# The TAP's TDO register launches on the falling edge into an output pad that
# takes 5 ns to drive the board's 10 pF, so its clock inverter sits at the
# TCK pad, ahead of the tree, and a driver at the pad takes the tree.
set tck_pad_net [[[$block findInst u_pad_jtag_tck] findITerm p2c] getNet]
set tdo_clock [[$block findInst u_core.u_jtag_tap.tdo_q_reg] findITerm CLK]
set tdo_inverter [[[$tdo_clock getNet] getFirstOutput] getInst]
set tck_root [odb::dbNet_create $block jtag_tck_root]
$tck_root setSigType CLOCK
foreach iterm [clock_loads $tck_pad_net] {
  if {[$iterm getInst] ne $tdo_inverter} {
    $iterm disconnect
    $iterm connect $tck_root
  }
}
set pad_box [[[$block findInst u_pad_jtag_tck] findITerm p2c] getBBox]
set tck_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] jtag_tck_driver]
[$tck_driver findITerm A] connect $tck_pad_net
[$tck_driver findITerm X] connect $tck_root
set tck_x [um [$pad_box xMin]]
set tck_y [expr {[um [$core yMin]] + 10.0}]
foreach box $band_boxes {
  lassign $box x0 y0 x1 y1
  if {$tck_x >= $x0 - $halo && $tck_x <= $x1 + $halo && $tck_y >= $y0 - $halo && $tck_y <= $y1 + $halo} {
    set tck_y [expr {$y1 + $halo + 2.0}]
  }
}
place_cell $tck_driver $tck_x $tck_y

$tdo_inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
place_cell $tdo_inverter [expr {$tck_x + 25.0}] $tck_y
$tck_driver setPlacementStatus FIRM
$tdo_inverter setPlacementStatus FIRM

set local_roots [list $tck_root $mux_net]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend local_roots [[$inst findITerm GCLK] getNet]
  }
}
set split_count 0
foreach net $local_roots {
  if {$net eq "NULL"} continue
  lappend clock_nets [$net getName]
  set groups [dict create]
  foreach iterm [clock_loads $net] {
    set region [iterm_region $iterm]
    if {[string index $region 0] eq "c"} {
      dict lappend groups $region $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  set driver [[$net getFirstOutput] getInst]
  if {[string match *lgcp* [[$driver getMaster] getName]]} {
    set gate_y [expr {([tcl::mathfunc::min {*}[lmap region [dict keys $groups] { lindex [region_point $region] 1 }]] \
                      + [tcl::mathfunc::max {*}[lmap region [dict keys $groups] { lindex [region_point $region] 1 }]]) / 2.0}]
    place_cell $driver [expr {$spine_x + 20.0}] $gate_y
  }
  dict for {region iterms} $groups {
    lassign [region_point $region] x y
    set branch [clock_buffer [$net getName]_$region sg13g2_buf_8 $net [expr {$x + 10.0}] $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend clock_nets [$branch getName]
    incr split_count
  }
}
puts "CTS clock nets split across channels: $split_count"

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set pad_box [[[$block findInst u_pad_core_clk] findITerm p2c] getBBox]
set top_y [expr {[um [$core yMax]] - 20.0}]
set first_y [lindex [region_point c0] 1]
set last_y [lindex [region_point c[expr {[llength $channels] - 1}]] 1]
set hub_y [expr {($first_y + $last_y) / 2.0}]

set root_loads [clock_loads $pad_net]
set root [clock_buffer core_clk_root sg13g2_buf_16 $pad_net [um [$pad_box xMin]] $top_y]
set hub [clock_buffer core_clk_hub sg13g2_buf_16 $root $spine_x $hub_y]

for {set index 0} {$index < [llength $channels]} {incr index} {
  set y [lindex [region_point c$index] 1]
  set spine_net($index) [clock_buffer core_clk_spine_$index sg13g2_buf_16 $hub $spine_x $y]
  foreach kind {c s} {
    lassign [region_point $kind$index] x y
    set region_tap($kind$index) [clock_buffer core_clk_tap_$kind$index sg13g2_buf_16 $spine_net($index) $x $y]
    lappend clock_nets [$region_tap($kind$index) getName]
  }
}

# Clock gates hang on a tap of their own beside the region's tap, off the
# spine, so that the gate and its tree below make up for the region's tree.
# The tuner clock multiplexer's scan input joins the spine beside it.
foreach iterm $root_loads {
  $iterm disconnect
  set master [[$iterm getInst] getMaster]
  set region [iterm_region $iterm]
  set index [string range $region 1 end]
  if {[string match *lgcp* [$master getName]]} {
    if {![info exists gate_tap($region)]} {
      lassign [region_point $region] x y
      set gate_tap($region) [clock_buffer core_clk_gate_tap_$region sg13g2_buf_16 $spine_net($index) $x [expr {$y + 8.0}]]
      lappend clock_nets [$gate_tap($region) getName]
    }
    $iterm connect $gate_tap($region)
  } elseif {[$master isSequential] || [$master isBlock]} {
    $iterm connect $region_tap($region)
  } else {
    $iterm connect $spine_net($index)
  }
}

# Taps without loads
foreach region [array names region_tap] {
  set net $region_tap($region)
  if {[llength [clock_loads $net]] > 0} continue
  set clock_nets [lsearch -all -inline -not -exact $clock_nets [$net getName]]
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  unset region_tap($region)
  puts "CTS tap $region removed, since its region holds no register"
}
detailed_placement


# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks.
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -balance_levels \
  -obstruction_aware \
  -repair_clock_nets \
  -apply_ndr none
check_corners "the tap balance"

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The tree builder left the root buffer of one tuner clock branch with 16
# loads in run 17, against the kit's fanout limit of 8. The loads of such a
# net are cut into groups of eight by position, each behind a buffer of its
# own at the group's centre.
set fanout_limit 8
set fanout_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $loads]
  set group_count [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  if {$group_count > $fanout_limit} {
    error "clock net [$net getName] has [llength $loads] loads, too many for one level of split"
  }
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set branch [clock_buffer [$net getName]_split_$group sg13g2_buf_8 $net \
      [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts "CTS clock net [$net getName] with [llength $loads] loads split into $group_count"
  incr fanout_splits
}
puts "CTS clock nets split for fanout: $fanout_splits"
detailed_placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# Each tree is built alone, so a tap whose registers see less latency than
# the latest tap's, at the slow corner, gets a chain of buffers in front of it.
# A region's gate tap counts as a tap of its own, measured at the registers
# behind its gates: left off the balance, the gated registers of release 1.2
# ran up to 1.4 ns ahead of the free ones beside them, and the hold repair
# added 2,040 buffers against release 1.1's 823.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins behind the clock gates on a net
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend sinks {*}[tree_sinks $gated]
      }
    } elseif {[regexp {_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc tap_latencies {} {
  sta::worst_slack_cmd max
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set clock_pins [iterm_name $iterm] $pin
    }
  }
  set taps [dict create]
  foreach region [lsort [array names ::region_tap]] {
    dict set taps $region [tree_sinks $::region_tap($region)]
  }
  foreach region [lsort [array names ::gate_tap]] {
    dict set taps gate_$region [gated_sinks $::gate_tap($region)]
  }
  set result [dict create]
  dict for {region sinks} $taps {
    set total 0.0
    set count 0
    foreach iterm $sinks {
      if {[dict exists $clock_pins [iterm_name $iterm]]} {
        set total [expr {$total + [pin_latency [dict get $clock_pins [iterm_name $iterm]]]}]
        incr count
      }
    }
    # A tap with no register pins has no latency to balance; a mean of zero
    # gave run 18's empty south strip tap a chain of 39 buffers.
    if {$count > 0} {
      dict set result $region [expr {$total / $count}]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Far register clock pins
# ----------------------------------------------------------------------------
# The pocket between the ENV macro's top edge and the core's lies in no
# channel, so its registers fall to the west strip's tree, whose leaf drove
# u_core.u_hrg.u_fir.fir_out[2]_reg from 800 um away in run 21: 235 ps of
# clock slew at the slow corner on placement parasitics here, and 151.39 ps
# at typical on the routed wires, against sign-off's 150 ps. The next
# register pins read 164 ps and less. A register whose clock pin reads more
# than 180 ps gets a buffer of its own beside it. Macro clock pins keep their
# leaves: their read paths bind, and run 21 met the limit on every one.
set far_limit 0.18
set far_pins {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $far_limit} {
    lappend far_pins $iterm
    puts [format "CTS far clock pin %s at %.3f ns" [iterm_name $iterm] $slew]
  }
}
set far_count 0
foreach iterm $far_pins {
  lassign [[$iterm getInst] getLocation] x y
  set branch [clock_buffer clock_far_$far_count sg13g2_buf_4 [$iterm getNet] [um $x] [um $y]]
  $iterm disconnect
  $iterm connect $branch
  incr far_count
}
puts "CTS far register clock pins on a buffer of their own: $far_count"
if {$far_count > 0} {
  detailed_placement
  estimate_parasitics -placement
}

set latencies [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set stage_delay 90e-12
dict for {region latency} $latencies {
  set count [expr {int(round(($target - $latency) / $stage_delay))}]
  puts [format "CTS tap %s latency %.3f ns, %d delay buffers" $region [expr {$latency * 1e9}] $count]
  if {$count == 0} continue
  set tap_inst [$block findInst [expr {[string match gate_* $region] ? "core_clk_gate_tap_[string range $region 5 end]" : "core_clk_tap_$region"}]]
  set tap_input [$tap_inst findITerm A]
  set net [$tap_input getNet]
  # One buffer a row, stepping up and to the west, so that no rail feeds two
  # of them and each link crosses its own gcell edges. A chain that zigzagged
  # about the tap put 15 links on the double-width rule through one gcell
  # edge, and the global router stopped on it (GRT-0229).
  # The chain stays inside the core: a step that would leave it keeps the
  # column of the last buffer that fits.
  lassign [$tap_inst getLocation] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_box [$block getCoreArea]
  set x_min [expr {[$core_box xMin] + 2 * $micron}]
  set y_max [expr {[$core_box yMax] - 2 * $row_height}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer_x [expr {max($x_min, $x - (10 + 8 * $stage) * $micron)}]
    set buffer_y [expr {min($y_max, $y + $stage * $row_height)}]
    set net [clock_buffer core_clk_delay_${region}_$stage sg13g2_buf_8 $net \
      [um $buffer_x] [um $buffer_y]]
  }
  $tap_input disconnect
  $tap_input connect $net
}
detailed_placement
estimate_parasitics -placement
dict for {region latency} [tap_latencies] {
  puts [format "CTS tap %s latency %.3f ns after balance" $region [expr {$latency * 1e9}]]
}


# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Outside the shift mode the chain ends are functional registers timed to the
# scan_out pins within the core period, and the output pad takes 4.5 to 5 ns
# into the board's 10 pF. Their clock pins move up to the spine net ahead of
# their region's tap and its balance buffers, over a nanosecond ahead of the
# register trees below it. A buffer beside the register takes the pin: hung
# on the spine net itself, run 33's chain end on EQ3 sat at the end of a long
# branch and saw 198 ps of clock slew at typical against sign-off's 150 ps.
foreach port {scan_out[0] scan_out[1]} {
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $port]]
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    error "no register drives $port"
  }
  set chain_end [$driver getInst]
  set clock [$chain_end findITerm CLK]
  set region [iterm_region $clock]
  set spine [[[$block findInst core_clk_tap_$region] findITerm A] getNet]
  while {[set driver [$spine getFirstOutput]] ne "NULL" && [string match core_clk_delay_* [[$driver getInst] getName]]} {
    set spine [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$chain_end getLocation] x y
  set branch [clock_buffer chain_end_clock_[string map {[ _ ] {}} $port] sg13g2_buf_4 $spine [um $x] [um $y]]
  $clock disconnect
  $clock connect $branch
  puts "CTS chain end [$chain_end getName] on [$spine getName]"
}

# ----------------------------------------------------------------------------
# Root buffers of gated trees
# ----------------------------------------------------------------------------
# The tree builder puts the root buffer of a gated tree at the centre of its
# sinks, so the clock gate, the weakest cell of the tree, drove the wire to
# it: 0.75 ns with a 0.97 ns slew in run 13. Each root buffer that is the
# only load of a clock gate is moved beside the gate.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match clkbuf_* [$root getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  $root setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
  incr moved
}
puts "CTS root buffers moved beside their clock gates: $moved"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# The MAC lanes' multiplier paths end at product_high registers whose own
# paths have over 4.5 ns to spare, and the clock trees' insertion of about
# 3.5 ns at the slow corner leaves them short: run 33 missed by 0.232 ns at
# sign-off and run 37 by 0.994 ns on global-route parasitics. A register
# whose incoming setup slack lies under skew_slack on placement parasitics,
# while every path that it launches keeps skew_out, takes its clock through
# a chain of skew_stage buffers beside it, one chain for the chosen pins of
# each leaf net, each stage worth about 0.1 ns at the slow corner. Registers
# on port paths keep their clocks, so that port budgets stay as planned.
set skew_slack 0.3
set skew_out 1.5
set skew_stage_delay 0.1
set skew_max_stages 4
estimate_parasitics -placement
set skew_candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property [get_property $path startpoint] is_port]} continue
  lappend skew_candidates [list [get_full_name $pin] [get_property $path slack]]
}
set skew_pins [dict create]
foreach candidate $skew_candidates {
  lassign $candidate pin_name slack
  set cell [get_cells -of_objects [get_pins $pin_name]]
  if {[get_property $cell ref_name] ne $scan_flop} continue
  if {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max]]} continue
  set launched [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  if {[llength $launched] && [get_property [lindex $launched 0] slack] < $skew_out} continue
  set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
  set stages [expr {min($skew_max_stages, int(ceil(($skew_slack - $slack) / $skew_stage_delay)))}]
  set net [[$clock getNet] getName]
  dict lappend skew_pins $net [list $clock $stages]
}
set skew_count 0
set skew_buffers 0
dict for {net_name entries} $skew_pins {
  set stages 0
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry clock pin_stages
    set stages [expr {max($stages, $pin_stages)}]
    lassign [[$clock getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $entries]}]
  set y [expr {$sum_y / [llength $entries]}]
  set net [$block findNet $net_name]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [clock_buffer clock_skew_${skew_count}_$stage sg13g2_buf_2 $net [um $x] [um $y]]
    incr skew_buffers
  }
  foreach entry $entries {
    set clock [lindex $entry 0]
    $clock disconnect
    $clock connect $net
    puts "CTS useful skew: [[$clock getInst] getName] on $stages stages from $net_name"
  }
  incr skew_count
}
puts "CTS useful skew: [dict size $skew_pins] leaf nets, $skew_buffers buffers"
if {$skew_buffers > 0} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired with 0.2 ns of margin, since sign-off extraction of run
# 15 read its 301 worst endpoints 0.31 ns worse on average than placement
# parasitics, and the MAC lanes 0.5 ns worse. Hold is repaired with 50 ps of
# margin at the fast corner. The session holds
# both corners, so a divided clock carries the slow latency up to its divider
# at the fast corner as well, which repairs a little more than sign-off needs.
# With both corners in one session the host_launch clock also carries the
# slow latency up to its divider at the fast corner, a hold miss at the host
# data flops that sign-off does not have, so hold repair leaves them alone.
set_false_path -hold -to [get_clocks host_launch]

# Registers on host_launch. Since the hold repair of every stage leaves them
# alone, their hold margin comes from delay cells placed here. On the
# sign-off extraction of run 38's routed database the nibble and frame
# registers, behind their gate on core_clk, reached the host data registers
# 0.634 ns too early at the slow corner, 0.407 ns at typical and 0.295 ns at
# fast (6 endpoints), while those paths kept 5.97 ns of setup. Each data
# input of a register on host_launch takes two sg13g2_dlygate4sd3_1, about
# 0.67 ns each at the slow corner. The scan input takes two as well: with
# the data inputs delayed, run 39's detailed-routed database missed hold by
# 0.358 ns at slow from the chain's FFT register into host_frame_q's scan
# input, which the functional mode times too.
set launch_net [[[$block findInst u_core.u_host_tx.u_launch_mux.u_cell] findITerm X] getNet]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set launch_delays 0
foreach iterm [$launch_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  foreach pin {D SCD} {
    set data [$inst findITerm $pin]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    for {set stage 1} {$stage <= 2} {incr stage} {
      incr launch_delays
      set delay [odb::dbInst_create $block $delay_master host_launch_hold_$launch_delays]
      set delayed [odb::dbNet_create $block host_launch_hold_${launch_delays}_net]
      set source [$data getNet]
      $data disconnect
      $data connect $delayed
      [$delay findITerm A] connect $source
      [$delay findITerm X] connect $delayed
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set data [$delay findITerm A]
    }
  }
}
if {$launch_delays == 0} {
  error "no register on the host launch clock"
}
puts "CTS host launch registers: $launch_delays delay cells at their data and scan inputs"
detailed_placement
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Double-width trunks
# ----------------------------------------------------------------------------
# Every clock net that drives no register or macro clock pin, from the pads
# down to the last buffers above the leaves, takes twice the minimum width
# and spacing.
create_ndr -name clock_trunk -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
set trunk_count 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      set leaf 1
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$db_net getName]
    incr trunk_count
  }
}

# The net from the tuner clock pad to its multiplexer carries no clock type,
# so the nets behind both clock pads are taken from the pads.
foreach pad {u_pad_core_clk u_pad_tnr_clk} {
  set pad_net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  if {[$pad_net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$pad_net getName]
    incr trunk_count
  }
}
puts "CTS trunk nets on the double-width rule: $trunk_count"

global_connect
write_db [stage_db cts_tree]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The reports take the worst of both corners and name neither. In run 19 the
# timer failed to find the slow corner by name at this point (STA-0134, a
# scene that get_scenes still listed), and the stage stopped after its
# database was written.
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
report_tns -digits 3 > $reports/cts_summary.txt
report_wns -digits 3 >> $reports/cts_summary.txt
report_worst_slack -max -digits 3 >> $reports/cts_summary.txt
report_worst_slack -min -digits 3 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

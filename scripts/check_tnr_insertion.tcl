# ============================================================================
# check_tnr_insertion.tcl
# Tuner clock insertion from its pad at the slow corner
# ============================================================================
#
# Usage: CHECK_ODB=DATABASE [CHECK_SIGNOFF=FOLDER] openroad -no_init -no_splash -exit scripts/check_tnr_insertion.tcl
# The slow SPEF is taken from FOLDER/parasitics when present. CHECK_SELFTEST=limit
# holds the insertion to a limit below the one measured, and must fail.

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "TNR_INSERTION FAIL cannot run: CHECK_ODB names no database"
  exit 2
}
set database [file normalize $::env(CHECK_ODB)]
set signoff_dir [expr {[info exists ::env(CHECK_SIGNOFF)] ? [file normalize $::env(CHECK_SIGNOFF)] : ""}]
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] ? $::env(CHECK_SELFTEST) : ""}]
cd $root

# Slow views only
set ::env(VIEW_CORNER) slow
source flow/kit.tcl

set clock_name  tnr_clk
set limit_ns    3.5
set spef_name   slow_1p08V_125C.spef
set report_file [expr {$selftest eq "" ? "build/checks/tnr_insertion.txt" : "build/checks/selftest/tnr_insertion.txt"}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}
proc finish {status} {
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
  exit $status
}

proc run_check {} {
  # Slow corner only, so that every arrival below is the slow one
  define_corners slow
  read_liberty -corner slow $::stdcell_lib(slow)
  read_liberty -corner slow $::io_lib(slow)
  foreach master $::macro_masters {
    read_liberty -corner slow [macro_view $master lib slow]
  }
  read_db $::database
  source $::platform_dir/setRC.tcl

  # Parasitics ahead of the constraints, which compute the mean clock arrival
  # A sign-off folder without the slow extraction fails the check, since the
  # limit holds on the routed database. Only a run without a sign-off folder,
  # as in the self-test, times the tree on placement estimates.
  set spef [file join $::signoff_dir parasitics $::spef_name]
  if {$::signoff_dir ne "" && [file isfile $spef]} {
    read_spef $spef
    set parasitics "extracted, $spef"
  } elseif {$::signoff_dir ne ""} {
    error "no $::spef_name in $::signoff_dir/parasitics"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no CHECK_SIGNOFF folder)"
  }
  say "parasitics: $parasitics"

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # Every driver in the tuner clock network must be in the SPEF. Ports are
  # left out, since their nets run inside the pads and carry no wire.
  if {[string match extracted* $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
      error "unparsed annotation report: [lindex [split $text \n] 0]"
    }
    set missing {}
    foreach name [lrange [split $text \n] 1 end] {
      set name [string trim $name]
      if {$name eq "" || [string first / $name] < 0} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "annotation report names an unknown pin $name"
      }
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $::clock_name] < 0} {
        continue
      }
      # Dummy loads of the tree (clkload*) drive nothing.
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      error "[llength $missing] drivers of $::clock_name without parasitics, first [lindex $missing 0]"
    }
    say "annotation: $unannotated drivers without parasitics, none of them on $::clock_name"
  }

  # Sinks: rising-edge registers, each at its rise arrival
  set clock [get_clocks $::clock_name]
  if {[get_property $clock is_generated]} {
    error "$::clock_name is a generated clock"
  }
  set port [get_name [lindex [get_property $clock sources] 0]]
  set sinks [all_registers -rise_clock $::clock_name -clock_pins]
  set falling [all_registers -fall_clock $::clock_name -clock_pins]
  if {[llength $falling] > 0} {
    error "[llength $falling] registers on the falling edge of $::clock_name, which this check does not time"
  }
  if {[llength $sinks] == 0} {
    error "no register clock pin of $::clock_name"
  }

  set latencies {}
  set early_arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend latencies [list $arrival [get_full_name $pin]]
    lappend early_arrivals [get_property $pin arrival_min_rise]
  }
  set early_ns [tcl::mathfunc::min {*}$early_arrivals]
  set latencies [lsort -real -index 0 $latencies]
  set latest [lindex $latencies end]
  set earliest [lindex $latencies 0]
  set total 0.0
  foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $latencies]}]
  set latest_ns [lindex $latest 0]

  set limit $::limit_ns
  if {$::selftest eq "limit"} {
    set limit [expr {$latest_ns * 0.9}]
    say "selftest: limit lowered to [format %.3f $limit] ns"
  }

  # Summary
  say ""
  say "Insertion of $::clock_name from port $port, slow corner, late arrival, $::env(CHECK_ODB)"
  say [format "%-10s %10s  %s" statistic ns sink]
  say [format "%-10s %10.3f  %s" max $latest_ns [lindex $latest 1]]
  say [format "%-10s %10.3f  %s" min [lindex $earliest 0] [lindex $earliest 1]]
  say [format "%-10s %10.3f" mean $mean]
  say [format "%-10s %10.3f" "min, early" $early_ns]
  say [format "%-10s %10d" sinks [llength $latencies]]
  say [format "%-10s %10.3f" limit $limit]
  say ""
  say "Latest sinks"
  foreach entry [lrange [lreverse $latencies] 0 4] {
    say [format "%10.3f  %s" {*}$entry]
  }
  say ""
  say "FIGURE tnr_clk_insertion_ns [format %.3f $latest_ns]"
  if {$latest_ns > $limit} {
    say "TNR_INSERTION FAIL: [format %.3f $latest_ns] ns over the limit of [format %.3f $limit] ns"
    finish 1
  }
  say "TNR_INSERTION PASS: [format %.3f $latest_ns] ns within [format %.3f $limit] ns"
  finish 0
}

if {[catch run_check message]} {
  say "TNR_INSERTION FAIL cannot run: $message"
  finish 2
}

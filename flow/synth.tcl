# ============================================================================
# synth.tcl
# Yosys synthesis to a flat netlist
# ============================================================================

yosys -import
source [file dirname [info script]]/kit.tcl

set top      $::env(TOP)
set out_dir  $::env(OUT_DIR)
set slow_lib $stdcell_lib(slow)

# Cell views
read_liberty -lib $slow_lib
read_liberty -lib $io_lib(slow)
foreach master $macro_masters {
  read_liberty -lib [macro_view $master lib slow]
}

# RTL
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_IOPad*

# Units keep their boundary up to the count, so that every cell can be charged
# to one of them. Read as a hierarchy, every instance has a module of its own.
setattr -mod -set keep_hierarchy 1 $top ${top}_core*
setattr -mod -set keep_hierarchy 1 ${top}_core*/c:* %M
synth -top $top -run :fine
flatten
opt_clean

# Adders and comparators as Kogge-Stone trees, since the ripple carry of the
# CORDIC and CIC stage adders alone fills most of a cycle
synth -top $top -extra-map +/choices/kogge-stone.v -run fine:check
yosys rename -wire -suffix _reg t:*DFF*

# Mapping
set dont_use {}
foreach cell [concat $dont_use_cells $scan_flop] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
# ABC's own delay script with a load and a driver, which adds buffering and
# sizing. Its target is the period less 1.2 ns for clock to output, setup and
# uncertainty, and less a fifth of the rest for placed wire, because ABC
# sees no wire and maps a path for area once it meets the target.
set abc_constraints $out_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell sg13g2_buf_4"
puts $constraints_file "set_load 6.0"
close $constraints_file
set abc_target [expr {int(($::env(CORE_PERIOD_PS) - 1200) * 0.8)}]
abc -liberty $slow_lib {*}$dont_use -constr $abc_constraints -D $abc_target
opt_clean -purge

# Count by unit
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-16s %-20s %8s %8s %12s" instance module cells flops area_um2]
foreach module [split [string trim [tee -q -s result.string select -list-mod ${top}_core*/c:* %M]] "\n"] {
  regexp {^([^$]+)\$[^.]+\.[^.]+\.(.+)$} $module -> type instance
  scan [tee -q -s result.string select -count $module/t:sg13g2_*] %d cells
  scan [tee -q -s result.string select -count $module/t:$flop] %d flops
  regexp {Chip area for module[^:]*: ([0-9.]+)} [tee -q -s result.string stat -liberty $slow_lib $module] -> area
  puts $report [format "%-16s %-20s %8d %8d %12.0f" $instance $type $cells $flops $area]
}
close $report

# Flat netlist
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
tee -q -o $out_dir/synth_check.txt check -mapped -assert
tee -q -o $out_dir/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

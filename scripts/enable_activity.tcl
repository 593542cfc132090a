# ============================================================================
# enable_activity.tcl
# Flat word-level netlist of the RTL for the enable activity count
# ============================================================================
# Run by scripts/enable_activity.sh as 'yosys -c', with EA_BUILD naming the
# build folder that 'enable_activity.py prepare' filled: the kit's macros and
# clock cells stay instances of its stubs, the pads pass through and flatten away.

set build $::env(EA_BUILD)

yosys read_verilog -lib $build/cells.v
yosys read_slang -DFUNCTIONAL --top ratingen -f $build/rtl.f
yosys hierarchy -top ratingen
yosys proc

# The registers of the RTL: the bits that the processes' flops drive
yosys write_rtlil $build/proc.il

yosys demuxmap
yosys techmap -map $build/bwmux_map.v {t:$bwmux}
yosys opt -full
yosys memory
yosys opt_dff
yosys flatten
yosys bwmuxmap
yosys opt_clean
yosys tee -o $build/stat.txt stat
yosys write_json $build/netlist.json
yosys write_verilog -norename -noattr $build/netlist.v

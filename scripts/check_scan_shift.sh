#!/bin/bash
# ============================================================================
# check_scan_shift.sh
# Shift simulation through the scan chains of a placed netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/place/ratingen.odb}
chains=${2:-build/flow/reports/chains.txt}
out=build/scan_shift
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "check_scan_shift: $tool is not installed" >&2; exit 1; }
done
[ -f "$odb" ] || { echo "check_scan_shift: $odb does not exist" >&2; exit 1; }
[ -f "$chains" ] || { echo "check_scan_shift: $chains does not exist" >&2; exit 1; }

# Chain lengths as the flow stitched them
chain0=$(awk '$1 == "chain" && $2 == "0" {print $3}' "$chains")
chain1=$(awk '$1 == "chain" && $2 == "1" {print $3}' "$chains")
[ -n "$chain0" ] && [ -n "$chain1" ] || { echo "check_scan_shift: no chain lengths in $chains" >&2; exit 1; }

# Netlist of the placed database
SCAN_ODB=$odb SCAN_NETLIST=$out/ratingen.v openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 1; }

# Unit delay on the flip-flops' outputs. With zero delays Icarus orders the
# events of one clock edge by delta cycles, so a flop a few tree buffers down
# samples the new value of the flop ahead of it in the chain.
sed -E '/^module sg13g2_(s?dfrbpq?|sdfbbp)_[0-9]/,/^endmodule/ s/^([[:space:]]*)buf \((Q|Q_N), /\1buf #1 (\2, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
grep -q "buf #1 (Q, " "$out/sg13g2_stdcell_q_delay.v" || { echo "check_scan_shift: no flop output delay applied" >&2; exit 1; }

# Gate-level simulation with the kit's cell, pad and memory models
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb "${@:3}" \
  "$out/ratingen.v" tests/scan_shift/scan_shift_tb.v \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" +chain0="$chain0" +chain1="$chain1" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"

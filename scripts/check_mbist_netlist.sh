#!/usr/bin/env bash
# ============================================================================
# check_mbist_netlist.sh
# Full memory test on the final netlist through the TAP
# ============================================================================
#
# Usage: scripts/check_mbist_netlist.sh [--selftest] [final database]
# --selftest runs FFT2 alone with a spoiled expected log and with the fault's
# log expected from a clean model, and passes only if both runs fail.

set -euo pipefail

cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi

odb=${1:-${FLOW_BUILD:-build/flow}/final/ratingen.odb}
build=build/bist_netlist
limit=${BIST_TIME_LIMIT:-14400}
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"

# Stuck bit: FFT2 (index 5), word 0x16D, bit 44 stuck at 0
fault=(+fault_macro=5 +fault_address=16d +fault_bit=44 +fault_value=0)

fail() {
  echo "FAIL check_mbist_netlist: $*" >&2
  exit 1
}

# Tools and sources
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$odb" ] || fail "missing $odb"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sources=(
  tb/jtag_driver.sv
  tests/netlist_bist/march_monitor.sv
  tests/netlist_bist/netlist_bist_tb.sv
)
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${models[@]}" "${sources[@]}" \
            tests/scan_shift/write_netlist.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Netlist of the final database, without cells that hold no logic
SCAN_ODB=$odb SCAN_NETLIST=$build/ratingen_final.v \
  openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl > "$build/netlist.log" 2>&1 ||
  { tail -20 "$build/netlist.log"; fail "netlist not written"; }
macros=$(grep -c "^ *RM_IHPSG13_1P_" "$build/ratingen_final.v" || true)
[ "$macros" -eq 11 ] || fail "$macros macros in the netlist, expected 11"

# Flip-flop outputs get a unit delay, because with zero delays Icarus orders
# the events of one clock edge by delta cycles, and a flop a few clock tree
# buffers down would sample the new value of the flop ahead of it.
sed -E '/^module sg13g2_(s?dfrbpq?|sdfbbp)_[0-9]/,/^endmodule/ s/^([[:space:]]*)buf \((Q|Q_N), /\1buf #1 (\2, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_q_delay.v"
grep -q "buf #1 (Q, " "$build/sg13g2_stdcell_q_delay.v" || fail "no flop output delay applied"

# Build
iverilog -g2012 -DFUNCTIONAL -o "$build/netlist_bist.vvp" -s netlist_bist_tb \
  "$build/ratingen_final.v" "${sources[@]}" "$build/sg13g2_stdcell_q_delay.v" "${models[@]}" \
  > "$build/build.log" 2>&1 || { grep -v "sorry: ifnone" "$build/build.log" | tail -20; fail "build failed"; }

# One simulation in the background, with its wall time in the log's last line
simulate() {
  local name=$1
  shift
  (
    start=$(date +%s)
    status=0
    timeout "$limit" vvp -n "$build/netlist_bist.vvp" "$@" > "$build/$name.log" 2>&1 || status=$?
    echo "exit $status, wall time $(( $(date +%s) - start )) s" >> "$build/$name.log"
  ) &
}

verdict() {
  grep -q "^NETLIST BIST PASS" "$build/$1.log"
}

summary() {
  grep -E "^(status|expected|DONE after|CHECK FAIL|MONITOR ERROR|netlist_bist|NETLIST BIST|exit)" "$build/$1.log" |
    sed "s/^/$1: /"
}

# Self-test on FFT2 alone, one run after the other
if [ "$selftest" -eq 1 ]; then
  simulate selftest_spoil +select=020 "${fault[@]}" +spoil
  wait
  simulate selftest_clean +select=020 "${fault[@]}" +no_inject
  wait
  for name in selftest_spoil selftest_clean; do
    summary "$name"
    ! verdict "$name" || fail "$name passed"
    grep -q "^CHECK FAIL: status differs" "$build/$name.log" || fail "$name did not fail on the log"
  done
  echo "PASS check_mbist_netlist selftest: both runs failed on the log"
  exit 0
fi

# Clean run and fault run side by side
simulate clean
simulate fault "${fault[@]}"
wait
status=0
for name in clean fault; do
  summary "$name"
  verdict "$name" || { echo "FAIL check_mbist_netlist: $name run" >&2; status=1; }
done
[ "$status" -eq 0 ] || exit 1
echo "PASS check_mbist_netlist"

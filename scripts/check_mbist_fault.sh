#!/usr/bin/env bash
# ============================================================================
# check_mbist_fault.sh
# MBIST fault injection check on the PDK SRAM model
# ============================================================================
#
# Usage: scripts/check_mbist_fault.sh [plusargs for the testbench]
# +fault_off runs the same expectations without injected faults and must fail.

set -euo pipefail

cd "$(dirname "$0")/.."

build=build/mbist_fault
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "FAIL check_mbist_fault: $*" >&2
  exit 1
}

# Tools and sources
command -v verilator >/dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sources=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  rtl/clk_gate.sv
  rtl/sync_2ff.sv
  rtl/mbist_stage.sv
  rtl/mbist.sv
  rtl/jtag_tap.sv
  rtl/sram_256x64.sv
  rtl/sram_512x32.sv
  rtl/sram_512x64.sv
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  tests/mbist_fault/faulty_sram_512x64.sv
  tests/mbist_fault/mbist_fault_tb.sv
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build
# The PDK models are read in place, with their own warnings switched off.
mkdir -p "$build"
cat > "$build/kit.vlt" <<CONFIG
\`verilator_config
lint_off -file "$kit/*"
lint_off -file "$cells/*"
CONFIG

verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL -Wno-SPECIFYIGN --top-module mbist_fault_tb \
  -Mdir "$build/obj" -o mbist_fault_tb "$build/kit.vlt" "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build failed"; }

# Run
status=0
"$build/obj/mbist_fault_tb" "$@" 2>&1 | tee "$build/run.log" || status=$?
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "^PASS mbist_fault" "$build/run.log" || fail "no PASS line"
echo "PASS check_mbist_fault"

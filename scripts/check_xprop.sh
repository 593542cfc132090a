#!/bin/bash
# ============================================================================
# check_xprop.sh
# Four-state reset simulation of the chip in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
command -v iverilog >/dev/null || { echo "check_xprop: iverilog is not installed" >&2; exit 1; }

# RTL as design.json lists it, with the kit's pad, cell and memory models
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_tb "$@" "${rtl[@]}" "${models[@]}" tests/xprop/xprop_tb.v \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^XPROP PASS" "$out/run.log"

#!/bin/bash
# ============================================================================
# enable_activity.sh
# Enable activity of every register bank over the workload's power window
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/enable_activity
for tool in yosys verilator python3 make prlimit; do
  command -v "$tool" >/dev/null || { echo "enable_activity: $tool is not installed" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

python3 scripts/enable_activity.py prepare "$out"
EA_BUILD="$out" yosys -q -l "$out/yosys.log" -c scripts/enable_activity.tcl >/dev/null ||
  { tail -5 "$out/yosys.log" >&2; echo "enable_activity: yosys failed, see $out/yosys.log" >&2; exit 1; }
python3 scripts/enable_activity.py instrument "$out"

bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module ratingen_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -Irtl -I. "$out/flat.sv" "$out/models.sv" tb/sram_512x32_model.sv $bench \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; echo "enable_activity: verilator failed" >&2; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log" >&2; echo "enable_activity: C++ build failed" >&2; exit 1; }

# One workload run; its window must match the one of the first run
run() {
  prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +test=workload \
    +period_ns=8.398 +ea_from_ns="$1" +ea_to_ns="$2" +ea_counts="$3" > "$4" 2>&1 ||
    { tail -20 "$4" >&2; echo "enable_activity: the workload run failed, see $4" >&2; exit 1; }
}
run 0 1e18 "$out/counts_all.txt" "$out/run_all.log"
window=$(python3 scripts/enable_activity.py window "$out/run_all.log")
run "${window% *}" "${window#* }" "$out/counts.txt" "$out/run.log"
python3 scripts/enable_activity.py report "$out" "$out/counts.txt" "$out/run.log"

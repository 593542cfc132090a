#!/usr/bin/env bash
# ============================================================================
# check_lockstep.sh
# Release 1.1 and working RTL in lockstep on the bench
# ============================================================================
#
# Usage: scripts/check_lockstep.sh [--tests link,workload] [--rtl DIR]
# --rtl takes the working RTL from another folder, for a self-test.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LOCKSTEP CHECK FAIL: $*" >&2
  exit 1
}

tests=$(python3 -c "import json; print(','.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --tests) tests=$2; shift 2 ;;
    --rtl)   rtl=$2; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done

command -v verilator >/dev/null || fail "verilator not found"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/verilog

out=${LOCKSTEP_BUILD:-build/lockstep}
rm -rf "$out/reference" "$out/new" "$out/obj" "$out"/run.*.log
mkdir -p "$out"

# ============================================================================
# Sources
# ============================================================================
# The platform's pad models have no supply pins, as ratingen.sv instantiates them
python3 scripts/lockstep_wrapper.py --pads "$platform/sg13g2_io.v" --rtl "$rtl" --out "$out" || fail "wrapper generation"

models=(
  "$out/pads.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$platform/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  tb/sram_512x32_model.sv
)
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
for file in "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

flags=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
       -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=)

# ============================================================================
# Each copy on its own
# ============================================================================
# A name left without its prefix would bind to the working copy in the joint
# build, so the release copy must elaborate alone.
verilator --lint-only "${flags[@]}" --top-module r11_ratingen -f "$out/reference.f" "${models[@]}" \
  > "$out/lint_reference.log" 2>&1 || { tail -20 "$out/lint_reference.log"; fail "release RTL does not elaborate"; }
verilator --lint-only "${flags[@]}" --top-module ratingen_new -f "$out/new.f" "${models[@]}" \
  > "$out/lint_new.log" 2>&1 || { tail -20 "$out/lint_new.log"; fail "working RTL does not elaborate"; }

# ============================================================================
# Build
# ============================================================================
start=$(date +%s)
verilator "${flags[@]}" --cc --main --exe --top-module ratingen_tb -o bench --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" $(cat "$out/design.f") "${models[@]}" "$out/lockstep.sv" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator"; }
make -s -C "$out/obj" -f Vratingen_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "C++ compile"; }
[ -x "$out/obj/bench" ] || fail "no bench binary"
echo "build: $(( $(date +%s) - start )) s"

# ============================================================================
# Runs, four at a time
# ============================================================================
run() {
  local test=$1 begin status=0
  begin=$(date +%s%N)
  timeout 900 "$out/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=8.398 > "$out/run.$test.log" 2>&1 || status=$?
  echo "$status $(( ($(date +%s%N) - begin) / 1000000 ))" > "$out/run.$test.status"
}

IFS=, read -ra selected <<< "$tests"
[ ${#selected[@]} -gt 0 ] || fail "no test selected"
for test in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n || true; done
  rm -f "$out/run.$test.status"
  run "$test" &
done
wait

# ============================================================================
# Verdict
# ============================================================================
failed=0
printf '%-12s %-8s %8s  %s\n' test result seconds lockstep
for test in "${selected[@]}"; do
  log=$out/run.$test.log
  read -r status milliseconds < "$out/run.$test.status" || { status=missing; milliseconds=0; }
  line=$(grep -E "^LOCKSTEP (PASS|FAIL) " "$log" | tail -1 || true)
  result=PASS
  if [ "$status" = 124 ]; then
    result=TIMEOUT
  elif [ "$status" != 0 ]; then
    result="EXIT $status"
  elif ! grep -qx "BENCH PASS" "$log"; then
    result="BENCH"
  elif ! grep -qxE "LOCKSTEP PASS $test [0-9]+ cycles" "$log"; then
    result="LOCKSTEP"
  fi
  if [ "$result" != PASS ]; then
    failed=$((failed + 1))
    grep "^BENCH FAIL" "$log" | head -5 || true
    grep "^LOCKSTEP MISMATCH" "$log" || true
  fi
  printf '%-12s %-8s %8s  %s\n' "$test" "$result" "$((milliseconds / 1000)).$((milliseconds % 1000 / 100))" \
    "${line:-no LOCKSTEP line}"
done

[ "$failed" -eq 0 ] || fail "$failed of ${#selected[@]} runs"
echo "LOCKSTEP CHECK PASS ${#selected[@]} runs"

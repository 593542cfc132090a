#!/bin/bash
# ============================================================================
# check_mac_csa.sh
# Stage-B proof and bench of the envelope FIR MAC lane
# ============================================================================
# Usage: check_mac_csa.sh [--selftest]
# Part 1 proves with Yosys's SAT solver that the carry-save accumulation equals
# the two-adder form over the partial products' range, after finding the
# miter's design lines verbatim in rtl/hrg_mac.sv. Part 2 runs the Verilator
# bench of tests/mac_csa on the RTL. --selftest runs both on a copy of the RTL
# whose carry word is not shifted, and passes only if both parts fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/mac_csa
rm -rf "$out"
mkdir -p "$out"
for tool in yosys verilator; do
  command -v "$tool" >/dev/null || { echo "check_mac_csa: $tool is not installed" >&2; exit 1; }
done

rtl=rtl/hrg_mac.sv
miter=tests/mac_csa/stage_b_miter.sv
if [ "${1:-}" = "--selftest" ]; then
  sed 's/ << 1;$/;/' "$rtl" > "$out/hrg_mac.sv"
  sed 's/ << 1;$/;/' "$miter" > "$out/stage_b_miter.sv"
  cmp -s "$rtl" "$out/hrg_mac.sv" && { echo "check_mac_csa: selftest edit did not apply" >&2; exit 1; }
  rtl=$out/hrg_mac.sv
  miter=$out/stage_b_miter.sv
fi

# Part 1: the design lines of the miter stand in the RTL, then the proof
status=0
lines=$(grep -c "^  assign \(addend_high\|addend_low\|addend_acc\|csa_sum\|csa_carry\) = " "$miter")
[ "$lines" = 5 ] || { echo "check_mac_csa: miter has $lines of 5 design lines" >&2; exit 1; }
while IFS= read -r line; do
  if ! grep -qxF "$line" "$rtl"; then
    echo "MAC STAGE B: line not in the RTL: $line"
    status=1
  fi
done < <(grep "^  assign \(addend_high\|addend_low\|addend_acc\|csa_sum\|csa_carry\) = " "$miter")
cat > "$out/proof.ys" <<YS
read_slang $miter
proc
flatten
opt
sat -prove ok 1 -verify -show-inputs
YS
if yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 && grep -q "SUCCESS" "$out/proof.log"; then
  echo "MAC STAGE B proof: SUCCESS"
else
  echo "MAC STAGE B proof: FAIL (see $out/proof.log)"
  status=1
fi

# Part 2: Verilator bench of the RTL
if verilator --cc --exe --build -O2 -Wno-fatal --public-flat-rw --top-module hrg_mac \
     -Mdir "$out/obj" "$rtl" tests/mac_csa/mac_tb.cpp > "$out/build.log" 2>&1; then
  "$out/obj/Vhrg_mac" > "$out/bench.log" 2>&1 || true
  tail -2 "$out/bench.log"
  grep -q "^MAC PASS" "$out/bench.log" || status=1
else
  tail -20 "$out/build.log"
  status=1
fi

if [ "$status" = 0 ]; then
  echo "MAC CSA PASS"
else
  echo "MAC CSA FAIL"
fi
exit $status

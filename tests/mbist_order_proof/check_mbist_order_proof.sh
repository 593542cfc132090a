#!/usr/bin/env bash
# ============================================================================
# check_mbist_order_proof.sh
# MBIST start and abort order proof
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MBIST_ORDER_BUILD:-$root/build/mbist_order_proof}
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
  echo "MBIST ORDER FAIL: $*" >&2
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# One task, printing sby's status word (PASS, FAIL, UNKNOWN or ERROR). sby
# takes the relative paths of [files] from the working folder, so it runs here.
run_task() {
  local config=$1 task=$2 work=$3
  rm -rf "$work"
  (cd "$here" && sby -f -d "$work" "$config" "$task") > "$work.log" 2>&1 || true
  if [ -s "$work/status" ]; then
    awk '{ print $1; exit }' "$work/status"
  else
    echo ERROR
  fi
}

report() {
  local task=$1 status=$2 work=$3
  echo "MBIST ORDER $task: $status"
  grep -E "summary: +(failed assertion .* step|reached cover|unreached cover|successful proof|Elapsed clock)" "$work.log" |
    sed 's/.*summary: */  /' || true
}

# ============================================================================
# Self-test on the pre-mend start
# ============================================================================

if [ "${1:-}" = "--selftest" ]; then
  scratch=$(mktemp -d "${TMPDIR:-/tmp}/mbist_order.XXXXXX")
  trap 'rm -rf "$scratch"' EXIT

  # The accept and clock enable that judged the abort with the request's edge
  sed -e 's/^  assign accept = request_edge_q & request_sync & /  assign accept = request_sync \& ~acknowledge_q \& /' \
      -e 's/^\(  assign active = busy_q | (request_sync ^ acknowledge_q)\) | request_edge_q |/\1 |/' \
      "$root/rtl/mbist.sv" > "$scratch/mbist.sv"
  grep -qxF '  assign accept = request_sync & ~acknowledge_q & armed_q & ~abort_sync & (state_q == STATE_IDLE);' \
    "$scratch/mbist.sv" || fail "selftest edit of accept did not apply"
  grep -qxF '  assign active = busy_q | (request_sync ^ acknowledge_q) | (abort_sync ^ abort_previous_q);' \
    "$scratch/mbist.sv" || fail "selftest edit of active did not apply"
  sed "s|^mbist.sv .*|mbist.sv        $scratch/mbist.sv|" "$here/mbist_order.sby" > "$scratch/mbist_order.sby"

  hold=$(run_task "$scratch/mbist_order.sby" hold "$build/selftest_hold")
  report "hold on the pre-mend start" "$hold" "$build/selftest_hold"
  clear=$(run_task "$scratch/mbist_order.sby" clear "$build/selftest_clear")
  report "clear on the pre-mend start" "$clear" "$build/selftest_clear"

  if [ "$hold" = FAIL ] && [ "$clear" != ERROR ]; then
    echo "MBIST ORDER SELFTEST PASS: the proof fails on the pre-mend start"
    exit 0
  fi
  echo "MBIST ORDER SELFTEST FAIL: the pre-mend start did not fail the hold proof"
  exit 1
fi

# ============================================================================
# Proof on the RTL
# ============================================================================

status=0
for task in hold clear reach; do
  result=$(run_task "$here/mbist_order.sby" "$task" "$build/$task")
  report "$task" "$result" "$build/$task"
  [ "$result" = PASS ] || status=1
done

if [ "$status" = 0 ]; then
  echo "MBIST ORDER PASS"
else
  echo "MBIST ORDER FAIL"
fi
exit $status

#!/bin/bash
# ============================================================================
# check_views.sh
# Hand-off views read back in integration tools
# ============================================================================
#
# Usage: scripts/check_views.sh [--only PART] VIEWS_DIR DEF
#        scripts/check_views.sh --selftest VIEWS_DIR DEF
# PART is one of netlist liberty spef sdc lef gds. DEF gives the die area.
set -euo pipefail
cd "$(dirname "$0")/.."

only=""
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --only) only=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) break ;;
  esac
done
views=${1:-build/flow/views}
def=${2:-build/flow/final/ratingen.def}
out=${VIEWS_OUT:-build/views_check/readback}
top=ratingen
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift mbist"

fail() {
  echo "VIEWS FAIL $*"
  exit 1
}

for tool in sta openroad klayout; do
  command -v "$tool" >/dev/null || fail "tools: $tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "kit: PDK_ROOT is not set"
[ -d "$views" ] || fail "views: $views does not exist"
[ -f "$def" ] || fail "die: $def does not exist"
case $only in
  ""|netlist|liberty|spef|sdc|lef|gds) ;;
  *) fail "usage: no part $only" ;;
esac

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case runs the check on a copy of the views with one file broken and
# passes only if the check fails on that view.
if [ $selftest -eq 1 ]; then
  base=build/views_check/selftest
  status=0
  for case in liberty_truncated liberty_swapped spef_truncated spef_nets netlist_cell sdc_pin lef_size gds_small; do
    part=${case%%_*}
    copy=$base/$case/views
    rm -rf "$base/$case"
    mkdir -p "$copy"
    for file in "$views"/*; do
      ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
    done
    case $case in
      liberty_truncated)
        rm "$copy/$top.typ_1p20V_25C.lib"
        head -n 200 "$views/$top.typ_1p20V_25C.lib" > "$copy/$top.typ_1p20V_25C.lib" ;;
      liberty_swapped)
        # The slow model under the fast name, as a session with both corners writes it
        rm "$copy/$top.fast_1p32V_m40C.lib"
        sed -e "s/${top}_slow_1p08V_125C/${top}_fast_1p32V_m40C/" \
          -e 's/nom_temperature *: *125.0/nom_temperature : -40.0/' -e 's/nom_voltage *: *1.08/nom_voltage : 1.32/' \
          "$views/$top.slow_1p08V_125C.lib" > "$copy/$top.fast_1p32V_m40C.lib" ;;
      spef_truncated)
        rm "$copy/$top.slow_1p08V_125C.spef"
        lines=$(wc -l < "$views/$top.slow_1p08V_125C.spef")
        head -n $((lines * 9 / 10)) "$views/$top.slow_1p08V_125C.spef" > "$copy/$top.slow_1p08V_125C.spef" ;;
      spef_nets)
        # Cut after a whole net, so that the file still parses
        rm "$copy/$top.slow_1p08V_125C.spef"
        lines=$(wc -l < "$views/$top.slow_1p08V_125C.spef")
        awk -v last=$((lines * 9 / 10)) '{print} NR > last && /^\*END/ {exit}' \
          "$views/$top.slow_1p08V_125C.spef" > "$copy/$top.slow_1p08V_125C.spef" ;;
      netlist_cell)
        rm "$copy/$top.v"
        sed '0,/ sg13g2_nand2_1 /s// sg13g2_nand2_one /' "$views/$top.v" > "$copy/$top.v" ;;
      sdc_pin)
        rm "$copy/$top.func.sdc"
        sed 's/u_launch_mux/u_launch_multiplexer/' "$views/$top.func.sdc" > "$copy/$top.func.sdc" ;;
      lef_size)
        rm "$copy/$top.lef"
        sed 's/^\( *SIZE\) \([0-9.]*\) BY/\1 3000 BY/' "$views/$top.lef" > "$copy/$top.lef" ;;
      gds_small)
        rm "$copy/$top.gds"
        cat > "$base/$case/small.py" <<'SCRIPT'
import pya
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)
cell.shapes(layout.layer(1, 0)).insert(pya.DBox(0, 0, 3000, 3000))
layout.write(gds)
SCRIPT
        klayout -b -rd top="$top" -rd gds="$copy/$top.gds" -r "$base/$case/small.py" > "$base/$case/small.log" 2>&1 ;;
    esac
    result=0
    VIEWS_OUT=$base/$case "$0" --only "$part" "$copy" "$def" > "$base/$case.log" 2>&1 || result=$?
    if [ $result -eq 1 ] && grep -q "^VIEWS FAIL $part" "$base/$case.log"; then
      echo "SELFTEST PASS views $case: $(grep -m1 "^VIEWS FAIL" "$base/$case.log")"
    else
      tail -5 "$base/$case.log"
      echo "SELFTEST FAIL views $case: exit status $result"
      status=1
    fi
  done
  exit $status
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.diff "$out"/*.v "$out"/*.py
kit=$PDK_ROOT/ihp-sg13g2
export VIEWS_DIR=$views VIEWS_TOP=$top VIEWS_OUT=$out

for corner in $corners; do
  for extension in lib spef; do
    [ -s "$views/$top.$corner.$extension" ] || fail "files: $views/$top.$corner.$extension is missing"
  done
done
for mode in $modes; do
  [ -s "$views/$top.$mode.sdc" ] || fail "files: $views/$top.$mode.sdc is missing"
done
for extension in v lef gds; do
  [ -s "$views/$top.$extension" ] || fail "files: $views/$top.$extension is missing"
done

# Die from the DEF, in microns
read -r die_width die_height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $4}
  /^DIEAREA/ {print ($7 - $3) / unit, ($8 - $4) / unit; exit}' "$def")
[ -n "${die_width:-}" ] || fail "die: no DIEAREA in $def"

# Kit libraries of a corner, for the macros that the netlist instantiates
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$views/$top.v" | sort -u | tr -d ' ')
kit_libraries() {
  local corner=$1 process io sram
  process=${corner%%_*}
  case $process in
    slow) io=slow_1p08V_3p0V_125C; sram=slow_1p08V_125C ;;
    typ)  io=typ_1p2V_3p3V_25C;    sram=typ_1p20V_25C ;;
    fast) io=fast_1p32V_3p6V_m40C; sram=fast_1p32V_m55C ;;
  esac
  echo "$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib $kit/libs.ref/sg13g2_io/lib/sg13g2_io_$io.lib"
  for macro in $macros; do
    echo "$kit/libs.ref/sg13g2_sram/lib/${macro}_$sram.lib"
  done
}

# One session of check_views.tcl. Any warning or error in its log fails the
# part, since every view must read cleanly.
run_part() {
  local name=$1 tool=$2
  shift 2
  local status=0
  env "$@" "$tool" -no_init -no_splash -exit scripts/check_views.tcl > "$out/$name.log" 2>&1 || status=$?
  grep "^VIEWS" "$out/$name.log" || true
  grep -q "^VIEWS FAIL" "$out/$name.log" && exit 1
  [ $status -eq 0 ] || { tail -5 "$out/$name.log"; fail "$name: $tool exit status $status"; }
  if grep -E -m3 "^(\[)?(Warning|Error|WARNING|ERROR)" "$out/$name.log"; then
    fail "$name: warnings or errors in $out/$name.log"
  fi
  grep -q "^VIEWS $(echo "$name" | cut -d_ -f1)" "$out/$name.log" || fail "$name: no result line"
}

selected() {
  [ -z "$only" ] || [ "$only" = "$1" ]
}

# ----------------------------------------------------------------------------
# Netlist in OpenSTA, linked against the kit's typical libraries
# ----------------------------------------------------------------------------
run_part netlist sta VIEWS_PART=netlist VIEWS_LIBS="$(kit_libraries typ_1p20V_25C)"
supply_pads=$(awk '$1 ~ /^sg13g2_IOPad(IO)?V(dd|ss)$/ {total += $2} END {print total + 0}' "$out/netlist_masters.txt")

# ----------------------------------------------------------------------------
# Liberty per corner in OpenSTA
# ----------------------------------------------------------------------------
if selected liberty; then
  for corner in $corners; do
    run_part "liberty_$corner" sta VIEWS_PART=liberty VIEWS_CORNER="$corner"
    grep -v -E '^(VDD|VSS|IOVDD|IOVSS) ' "$out/liberty_ports_$corner.txt" \
      | diff "$out/netlist_ports.txt" - > "$out/liberty_ports_$corner.diff" \
      || { head "$out/liberty_ports_$corner.diff"; fail "liberty $corner: pins differ from the netlist ports"; }
  done

  # Clock-to-output must fall from slow to typical to fast on every output
  paste "$out/liberty_delays_slow_1p08V_125C.txt" "$out/liberty_delays_typ_1p20V_25C.txt" \
    "$out/liberty_delays_fast_1p32V_m40C.txt" > "$out/liberty_delays.txt"
  awk '{ if ($2 != $5 || $2 != $8 || !($3 > $6 && $6 > $9)) {
           print "VIEWS FAIL liberty: " $2 " from " $1 " at " $3 ", " $6 ", " $9 " ns (slow, typ, fast)"; bad = 1 } }
       END { exit bad }' "$out/liberty_delays.txt" || exit 1
  echo "VIEWS liberty: clock-to-output into 10 pF falls from slow to fast on $(wc -l < "$out/liberty_delays.txt") outputs"
fi

# ----------------------------------------------------------------------------
# SPEF per corner with the netlist in OpenSTA
# ----------------------------------------------------------------------------
if selected spef; then
  for corner in $corners; do
    run_part "spef_$corner" sta VIEWS_PART=spef VIEWS_CORNER="$corner" VIEWS_LIBS="$(kit_libraries "$corner")"
    echo "VIEWS spef $corner: $(grep -c '^\*D_NET' "$views/$top.$corner.spef") nets with parasitics"
  done
fi

# ----------------------------------------------------------------------------
# SDC per mode in OpenSTA, against the project's own file
# ----------------------------------------------------------------------------
# Both are timed on the netlist without parasitics. Equal clocks, slacks and
# unconstrained endpoints show that write_sdc kept the mode's constraints.
if selected sdc; then
  for mode in $modes; do
    for source in handoff project; do
      file=$views/$top.$mode.sdc
      [ $source = project ] && file=constraints/$mode.sdc
      run_part "sdc_${mode}_$source" sta VIEWS_PART=sdc VIEWS_MODE="$mode" VIEWS_SDC="$file" VIEWS_SOURCE=$source \
        VIEWS_LIBS="$(kit_libraries typ_1p20V_25C)"
    done
    diff "$out/sdc_${mode}_project.txt" "$out/sdc_${mode}_handoff.txt" > "$out/sdc_$mode.diff" \
      || { head "$out/sdc_$mode.diff"; fail "sdc $mode: the hand-off SDC times differently from constraints/$mode.sdc"; }
    echo "VIEWS sdc $mode: clocks, slacks and unconstrained endpoints equal to constraints/$mode.sdc"
  done
fi

# ----------------------------------------------------------------------------
# Abstract LEF in OpenROAD
# ----------------------------------------------------------------------------
if selected lef; then
  run_part lef openroad VIEWS_PART=lef VIEWS_TECH_LEF="$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    VIEWS_DIE="$die_width $die_height" VIEWS_SUPPLY_PADS="$supply_pads"
  diff "$out/netlist_ports.txt" "$out/lef_ports.txt" > "$out/lef_ports.diff" \
    || { head "$out/lef_ports.diff"; fail "lef: signal pins differ from the netlist ports"; }
fi

# ----------------------------------------------------------------------------
# GDS in KLayout
# ----------------------------------------------------------------------------
if selected gds; then
  cat > "$out/gds_check.py" <<'SCRIPT'
import pya
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else None
if tops != [top]:
    print(f"VIEWS FAIL gds: top cells {tops}, {top} expected")
elif abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - float(width)) > 0.001 or abs(box.top - float(height)) > 0.001:
    print(f"VIEWS FAIL gds: bounding box {box}, die (0,0;{width},{height})")
else:
    print(f"VIEWS gds: top cell {top}, bounding box {box} um, {layout.cells()} cells")
SCRIPT
  status=0
  klayout -b -rd gds="$views/$top.gds" -rd top="$top" -rd width="$die_width" -rd height="$die_height" \
    -r "$out/gds_check.py" > "$out/gds.log" 2>&1 || status=$?
  grep "^VIEWS" "$out/gds.log" || true
  grep -q "^VIEWS FAIL" "$out/gds.log" && exit 1
  [ $status -eq 0 ] || { tail -5 "$out/gds.log"; fail "gds: klayout exit status $status"; }
  grep -q "^VIEWS gds" "$out/gds.log" || fail "gds: no result line"
fi

echo "VIEWS PASS ${only:-all parts}: $views"

#!/usr/bin/env bash
# Each project check on an input that it must refuse; passes when every one of them fails
set -u
cd "$(dirname "$0")/../.."

cases=${CHECK_BUILD:-build/checks}/cases
rm -rf "$cases"
mkdir -p "$cases"
refused=0
accepted=0

# A case counts as refused only when the check fails for the reason that the case plants,
# so that a check failing on something else in the build does not hide a blind spot
expect_failure() {
  local name=$1 reason=$2
  shift 2
  echo "=== $name"
  if env CHECK_BUILD="$cases/$name" "$@" > "$cases/$name.log" 2>&1; then
    echo "--- $name was accepted"
    accepted=$((accepted + 1))
  elif ! grep -qE "$reason" "$cases/$name.log"; then
    echo "--- $name failed, but not for its reason ($reason)"
    accepted=$((accepted + 1))
  else
    refused=$((refused + 1))
  fi
  grep -v '^ports:' "$cases/$name.log" | tail -n 4
}

# A copy of the build in which one file is cut off halfway
truncated_inputs() {
  local folder=$1 file=$2 level
  for level in tpg tpg_link; do
    mkdir -p "$folder/$level"
    cp -rp build/$level/reports build/$level/*.v build/$level/7_place.def "$folder/$level/" 2>/dev/null
  done
  cp -rp build/tpg_link/abstract "$folder/tpg_link/" 2>/dev/null
  head -c "$(( $(stat -c %s "$folder/$file") / 2 ))" "build/$file" > "$folder/$file"
}

# The routed levels as sign-off exported them, linked, with one file cut off halfway
routed_inputs() {
  local folder=$1 file=$2 level part item
  for level in tpg tpg_link; do
    mkdir -p "$folder/signoff/$level"
    ln -s "$PWD/build/$level" "$folder/$level"
    for part in layout parasitics; do
      mkdir -p "$folder/signoff/$level/$part"
      for item in build/signoff/$level/$part/*; do
        ln -s "$PWD/$item" "$folder/signoff/$level/$part/"
      done
    done
  done
  rm "$folder/$file"
  head -c "$(( $(stat -L -c %s "build/$file") / 2 ))" "build/$file" > "$folder/$file"
}

# Four-state: control outputs from registers without reset
expect_failure fourstate_noreset "control bits of [0-9]+ ever unknown" env FOURSTATE_RUNS=netlist \
  FOURSTATE_TOP_NETLIST=tests/cases/check_fourstate_noreset.v bash scripts/checks/fourstate.sh

# Four-state: no synthesized netlist
expect_failure fourstate_missing "missing input" env FOURSTATE_TOP_NETLIST=$cases/none.v bash scripts/checks/fourstate.sh

# Scan: the partition's chain report with chain 2 one flop short
awk '$1 == "2" {$2 -= 1} {print}' build/tpg_link/reports/6_chains.rpt > "$cases/short_chain.rpt"
touch -r build/tpg_link/reports/6_chains.rpt "$cases/short_chain.rpt"
expect_failure scan_wrong_length "chain 2 fails" env SCAN_LEVELS=tpg_link SCAN_LINK_CHAINS="$cases/short_chain.rpt" \
  bash scripts/checks/scan.sh

# Flat timing: the partition's slow-corner parasitics cut off halfway
routed_inputs "$cases/flat_inputs" signoff/tpg_link/parasitics/slow_1p08V_125C.spef
expect_failure flat_truncated "no parasitics|SPEF|spef" env CHECK_INPUTS="$cases/flat_inputs" bash scripts/checks/flat.sh

# Clock: only placed levels, so no tree to measure
for level in tpg tpg_link; do
  mkdir -p "$cases/clock_inputs/$level"
  cp -rp build/$level/reports build/$level/7_place.v build/$level/7_place.def "$cases/clock_inputs/$level/"
done
cp -rp build/tpg_link/abstract "$cases/clock_inputs/tpg_link/"
expect_failure clock_no_tree "no clock tree yet" env CHECK_INPUTS="$cases/clock_inputs" bash scripts/checks/clock.sh

# Power: the top's routed netlist cut off halfway, so the workload cannot run
routed_inputs "$cases/power_inputs" signoff/tpg/layout/final.v
expect_failure power_truncated "simulation|workload|compil|syntax" env CHECK_INPUTS="$cases/power_inputs" \
  bash scripts/checks/power.sh

# Root gates: a pulse shown to the check while link 2 is stopped
expect_failure gates_pulse "pulse to partition 2" env GATES_EXTRA=tests/cases/gate_check_pulse.sv bash scripts/checks/gates.sh
# Power: a copy of the typical cell library with its internal power negated, so that a group's
# power comes out below zero as misread activity once made it
library=$cases/negative_home/platforms/ihp-sg13g2/lib
mkdir -p "$library"
awk '
  /(rise|fall)_power *\(/ { table = 1 }
  table && /^[ \t]*(values *\( *)?"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
      number = substr(rest, RSTART, RLENGTH)
      number = number ~ /^-/ ? substr(number, 2) : "-" number
      line = line substr(rest, 1, RSTART - 1) number
      rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
  }
  table && /^[ \t]*}/ { table = 0 }
  { print }
' "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" > "$library/sg13g2_stdcell_typ_1p20V_25C.lib"
expect_failure power_negative "gives negative power" env FLOW_HOME="$cases/negative_home" bash scripts/checks/power.sh

# Views: the partition's LEF with one pin renamed
mkdir -p "$cases/views_inputs/tpg_link" "$cases/views_inputs/tpg"
for file in build/views/tpg_link/* build/views/tpg/*; do
  ln -s "$PWD/$file" "$cases/views_inputs/$(basename "$(dirname "$file")")/"
done
rm -f "$cases/views_inputs/tpg_link/tpg_link.lef"
sed -e 's/^  PIN dist_ahead$/  PIN dist_ahead_renamed/' -e 's/^  END dist_ahead$/  END dist_ahead_renamed/' \
  build/views/tpg_link/tpg_link.lef > "$cases/views_inputs/tpg_link/tpg_link.lef"
expect_failure views_renamed_pin "dist_ahead is a port without a LEF pin" env VIEWS_INPUTS="$cases/views_inputs" \
  VIEWS_PARTS=pins bash scripts/checks/views.sh

# Views: the partition's slow Liberty view written without the grade's derates, timed port by port
# against the partition flat
mkdir -p "$cases/views_grade/tpg_link" "$cases/views_grade/tpg" "$cases/views_grade_layout"
for file in build/views/tpg_link/* build/views/tpg/*; do
  ln -s "$PWD/$file" "$cases/views_grade/$(basename "$(dirname "$file")")/"
done
rm -f "$cases/views_grade/tpg_link/tpg_link_slow.lib"
ln -s "$PWD/build/tpg_link/final.odb" "$cases/views_grade_layout/final.odb"
FLOW_LEVEL=tpg_link FLOW_CORNER=slow FLOW_DIR=$cases/views_grade_layout FLOW_SDC=constraints/tpg_link/func.sdc \
FLOW_MACROS="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" FLOW_BLOCKS="" \
CASE_SPEF=build/views/tpg_link/tpg_link_slow.spef CASE_LIB=$cases/views_grade/tpg_link/tpg_link_slow.lib \
  ${CHECK_LAYOUT:-false} tests/cases/views_without_grade.tcl > "$cases/views_grade_layout/write.log" 2>&1 ||
  echo "views_without_grade: the view could not be written (log $cases/views_grade_layout/write.log)"
expect_failure views_without_grade "hold reads \+0\.[0-9]+ ns through the view" env VIEWS_INPUTS="$cases/views_grade" \
  VIEWS_PARTS=ports VIEWS_PORT_LEVELS=tpg_link VIEWS_PORT_CORNERS=slow bash scripts/checks/views.sh

# Capacitance: the partition's slow parasitics with every capacitance three times its extracted value
mkdir -p "$cases/capacitance_inputs/tpg_link"
netlist=$(ls build/signoff/tpg_link/layout/final.v build/tpg_link/final.v 2>/dev/null | head -n 1)
spef=$(ls build/signoff/tpg_link/parasitics/slow_1p08V_125C.spef build/tpg_link/final_slow.spef 2>/dev/null | head -n 1)
[ -n "$netlist" ] && ln -s "$PWD/$netlist" "$cases/capacitance_inputs/tpg_link/final.v"
[ -n "$spef" ] && python3 flow/stages/spef_scale.py "$spef" "$cases/capacitance_inputs/tpg_link/final_slow.spef" 3
expect_failure capacitance_scaled "over its limit" env CHECK_INPUTS="$cases/capacitance_inputs" bash scripts/checks/capacitance.sh

echo "$refused refused, $accepted accepted"
[ "$accepted" -eq 0 ]

#!/usr/bin/env bash
# Each project check on an input that it must refuse; passes when every one of them fails
set -u
cd "$(dirname "$0")/../.."

cases=${CHECK_BUILD:-build/checks}/cases
rm -rf "$cases"
mkdir -p "$cases"
refused=0
accepted=0

expect_failure() {
  local name=$1
  shift
  echo "=== $name"
  if env CHECK_BUILD="$cases/$name" "$@" > "$cases/$name.log" 2>&1; then
    echo "--- $name was accepted"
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

# Four-state: control outputs from registers without reset
expect_failure fourstate_noreset env FOURSTATE_RUNS=netlist \
  FOURSTATE_TOP_NETLIST=tests/cases/check_fourstate_noreset.v bash scripts/checks/fourstate.sh

# Four-state: no synthesized netlist
expect_failure fourstate_missing env FOURSTATE_TOP_NETLIST=$cases/none.v bash scripts/checks/fourstate.sh

# Scan: the partition's chain report with chain 2 one flop short
awk '$1 == "2" {$2 -= 1} {print}' build/tpg_link/reports/6_chains.rpt > "$cases/short_chain.rpt"
touch -r build/tpg_link/reports/6_chains.rpt "$cases/short_chain.rpt"
expect_failure scan_wrong_length env SCAN_LEVELS=tpg_link SCAN_LINK_CHAINS="$cases/short_chain.rpt" bash scripts/checks/scan.sh

# Flat timing: the partition's placed layout cut off halfway
truncated_inputs "$cases/flat_inputs" tpg_link/7_place.def
expect_failure flat_truncated env CHECK_INPUTS="$cases/flat_inputs" bash scripts/checks/flat.sh

# Clock: no routed level, so no tree to measure
expect_failure clock_no_tree bash scripts/checks/clock.sh

# Power: the top's placed netlist cut off halfway, so the workload cannot run
truncated_inputs "$cases/power_inputs" tpg/7_place.v
expect_failure power_truncated env CHECK_INPUTS="$cases/power_inputs" bash scripts/checks/power.sh

echo "$refused refused, $accepted accepted"
[ "$accepted" -eq 0 ]

#!/usr/bin/env bash
# Clock targets through the hierarchy at the slow corner, and the trunk's layers and widths
source "$(dirname "$0")/common.sh"

insertion_limit=${CLOCK_INSERTION_NS:-5.1}
skew_limit=${CLOCK_SKEW_NS:-0.7}
slew_limit=${CLOCK_SLEW_NS:-0.4}
check_begin clock "$insertion_limit/$skew_limit/$slew_limit/0"
trunk_layers="Metal4 Metal5"
stub_um=${CLOCK_STUB_UM:-3.0}
trunk_ends="u_link0/core_clk u_link1/core_clk u_link2/core_clk u_link3/core_clk"

# Timing of the tree
# CLOCK_TOP names one routed level of another design (CLOCK_NETLIST, _SPEF, _SDC, _DEF and
# _TRUNK_ENDS), which is how the script is tried before the port group has a tree.
timing_log=$check_dir/timing.log
if [ -n "${CLOCK_TOP:-}" ]; then
  check_need "$CLOCK_NETLIST" "$CLOCK_SPEF" "$CLOCK_SDC" "$CLOCK_DEF"
  CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC=$CLOCK_SDC CHECK_SRAMS="" CHECK_TOP=$CLOCK_TOP \
  CHECK_TOP_NETLIST=$CLOCK_NETLIST CHECK_LINK_NETLIST="" CHECK_TOP_SPEF=$CLOCK_SPEF CHECK_LINK_SPEF="" \
  CHECK_PARTITIONS="" CHECK_TREE_BUILT=1 CHECK_REPORT=$check_dir/timing.rpt CHECK_SLEW_LIMIT=$slew_limit \
    sta -threads "$check_threads" -no_init -no_splash -exit scripts/checks/clock.tcl > "$timing_log" 2>&1
  status=$?
else
  for level in tpg_link tpg; do
    check_routed_netlist $level > /dev/null || check_error "$level has no clock tree yet (no routed netlist)"
  done
  check_flat_inputs slow
  CHECK_REPORT=$check_dir/timing.rpt CHECK_SLEW_LIMIT=$slew_limit \
    check_flat_session func slow scripts/checks/clock.tcl "$timing_log"
  status=$?
fi
if [ "$status" -ne 0 ] || ! grep -q '^SLEW ' "$timing_log"; then
  grep -E 'Error|ERROR' "$timing_log" | head -5
  check_error "the clock timing session failed (exit $status, log $timing_log)"
fi

verdict=PASS
worst_insertion=0
worst_skew=0
while read -r _ clock sinks insertion skew unclocked; do
  echo "clock: $clock, $sinks sinks, insertion $insertion ns, skew $skew ns"
  [ "$unclocked" -eq 0 ] || { echo "clock: $unclocked sinks of $clock get no clock"; verdict=FAIL; }
  python3 -c 'import sys; v = list(map(float, sys.argv[1:])); sys.exit(v[0] > v[2] or v[1] > v[3])' \
    "$insertion" "$skew" "$insertion_limit" "$skew_limit" || verdict=FAIL
  worst_insertion=$(python3 -c 'import sys; print(max(map(float, sys.argv[1:])))' "$worst_insertion" "$insertion")
  worst_skew=$(python3 -c 'import sys; print(max(map(float, sys.argv[1:])))' "$worst_skew" "$skew")
done < <(grep '^CLOCK ' "$timing_log")
read -r _ pins slew slew_pin < <(grep '^SLEW ' "$timing_log")
echo "clock: slew on $pins clock pins, worst $slew ns at $slew_pin"
python3 -c 'import sys; sys.exit(float(sys.argv[1]) > float(sys.argv[2]))' "$slew" "$slew_limit" || verdict=FAIL
sed -n '/sinks, insertion/,$p' "$check_dir/timing.rpt" | grep '^  ' | sed 's/^ */clock:   /'

# Trunk segments from the routed layouts
# At the top the trunk runs from core_clk through the root-level gates to each partition's clock
# pin, and in the partition from its clock pin down the side lane to the first branch.
trunk_report=$check_dir/trunk.rpt
: > "$trunk_report"
faults=0
if [ -n "${CLOCK_TOP:-}" ]; then
  trunk_runs="$CLOCK_TOP"
else
  trunk_runs="tpg tpg_link"
fi
for level in $trunk_runs; do
  if [ -n "${CLOCK_TOP:-}" ]; then
    def=$CLOCK_DEF
    srams=""
    block_lefs=""
    ends=${CLOCK_TRUNK_ENDS:-}
  elif [ "$level" = tpg ]; then
    def=$check_inputs/tpg/final.def
    srams=""
    block_lefs=$check_inputs/tpg_link/abstract/tpg_link.lef
    ends=$trunk_ends
  else
    def=$check_inputs/tpg_link/final.def
    srams=$check_srams
    block_lefs=""
    ends=""
  fi
  check_need "$def" $block_lefs
  log=$check_dir/trunk_$level.log
  CHECK_SRAMS="$srams" CHECK_BLOCK_LEFS="$block_lefs" CHECK_DEF=$def \
  CHECK_LEVEL=$level CHECK_TRUNK_LAYERS="$trunk_layers" CHECK_STUB_UM=$stub_um CHECK_ROOT=core_clk \
  CHECK_TRUNK_ENDS="$ends" CHECK_REPORT=$check_dir/trunk_$level.rpt \
    openroad -threads "$check_threads" -no_splash -exit scripts/checks/trunk.tcl > "$log" 2>&1
  status=$?
  result=$(grep '^TRUNK ' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    grep -E 'Error|ERROR' "$log" | head -5
    check_error "the trunk report of $level failed (exit $status, log $log)"
  fi
  read -r _ _ nets segments level_faults <<< "$result"
  echo "clock: trunk of $level, $nets nets, $segments segments, $level_faults off the trunk rule"
  cat "$check_dir/trunk_$level.rpt" >> "$trunk_report"
  faults=$((faults + level_faults))
done
[ "$faults" -eq 0 ] || verdict=FAIL
echo "clock: trunk segments in $trunk_report"

check_result "$verdict" "$worst_insertion/$worst_skew/$slew/$faults"

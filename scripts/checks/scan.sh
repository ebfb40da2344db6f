#!/usr/bin/env bash
# Scan shift through every chain of the partition and of the top, on the stitched netlists
source "$(dirname "$0")/common.sh"
check_begin scan 0
check_need_command CHECK_SIMULATE

# Stitched netlist of a level: routed, placed, or straight after stitching
# A netlist older than the level's chain report belongs to an earlier build and is passed over.
stitched_netlist() {
  local candidate
  for candidate in "$check_inputs/signoff/$1/layout/final.v" "$check_inputs/$1/final.v" \
                   "$check_inputs/$1/7_place.v" "$check_inputs/$1/6_stitch.v"; do
    if [ -s "$candidate" ] && ! [ "$candidate" -ot "$2" ]; then
      echo "$candidate"
      return 0
    fi
  done
  return 1
}

levels=${SCAN_LEVELS:-tpg_link tpg}
link_chains=${SCAN_LINK_CHAINS:-$check_inputs/tpg_link/reports/6_chains.rpt}
top_chains=${SCAN_TOP_CHAINS:-$check_inputs/tpg/reports/6_chains.rpt}
check_need "$link_chains"
link_netlist=${SCAN_LINK_NETLIST:-$(stitched_netlist tpg_link "$link_chains")} ||
  check_error "tpg_link has no stitched netlist as new as its chain report"
if [[ " $levels " == *" tpg "* ]]; then
  check_need "$top_chains"
  top_netlist=${SCAN_TOP_NETLIST:-$(stitched_netlist tpg "$top_chains")} ||
    check_error "tpg has no stitched netlist as new as its chain report"
fi

failed=0
for level in $levels; do
  run_dir=$check_dir/$level
  mkdir -p "$run_dir"
  if [ "$level" = tpg ]; then
    check_need "$top_netlist" "$link_netlist" "$top_chains" "$link_chains"
    echo "scan: tpg from $top_netlist, partitions from $link_netlist"
    python3 scripts/checks/ports.py "$top_netlist" tpg "$run_dir/scan_dut.svh" "$top_chains" "$link_chains" ||
      check_error "no chain lengths for tpg"
    netlists="$link_netlist"$'\n'"$top_netlist"
  else
    check_need "$link_netlist" "$link_chains"
    echo "scan: tpg_link from $link_netlist"
    python3 scripts/checks/ports.py "$link_netlist" tpg_link "$run_dir/scan_dut.svh" "$link_chains" ||
      check_error "no chain lengths for tpg_link"
    netlists="$link_netlist"
  fi

  {
    echo "-DFUNCTIONAL"
    echo "+incdir+$run_dir"
    check_models
    echo "$netlists"
    echo "scripts/checks/scan_tb.sv"
  } > "$run_dir/files.f"

  log=$run_dir/shift.log
  $CHECK_SIMULATE ${CHECK_SIMULATE_CELLS:-} -f "$run_dir/files.f" --top check_scan_tb > "$log" 2>&1
  status=$?
  grep '^scan:' "$log" | grep -v passes
  result=$(grep -E '^SCAN (PASS|FAIL) [0-9]+$' "$log" | tail -1)
  if [ -z "$result" ]; then
    tail -n 20 "$log"
    check_error "the $level run ended without a result (exit $status)"
  fi
  [ "$status" -eq 0 ] || check_error "the $level run exited with $status"
  echo "scan: $level $(grep -c 'passes,' "$log") chains pass, ${result##* } fail"
  failed=$((failed + ${result##* }))
done

[ "$failed" -eq 0 ] && check_result PASS "$failed"
check_result FAIL "$failed"

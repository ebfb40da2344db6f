#!/usr/bin/env bash
# Four-state reset check of the port group, on the RTL and on the synthesized netlists
source "$(dirname "$0")/common.sh"
check_begin fourstate 0
check_need_command CHECK_SIMULATE

runs=${FOURSTATE_RUNS:-rtl netlist}
top_netlist=${FOURSTATE_TOP_NETLIST:-$check_inputs/tpg/1_synth.v}
link_netlist=${FOURSTATE_LINK_NETLIST:-$check_inputs/tpg_link/1_synth.v}
check_need "$top_netlist" "$link_netlist" designs/tpg.json

# File lists
{
  echo "-DFUNCTIONAL"
  check_models
  check_design_files tpg
  echo "scripts/checks/fourstate_tb.sv"
} > "$check_dir/rtl.f"

{
  echo "-DFUNCTIONAL"
  check_models
  echo "$link_netlist"
  echo "$top_netlist"
  echo "scripts/checks/fourstate_tb.sv"
} > "$check_dir/netlist.f"

# Runs
# The RTL instantiates kit cells too (clock gates), so both runs take the cell models.
total=0
for run in $runs; do
  log=$check_dir/$run.log
  echo "fourstate: $run run, log $log"
  $CHECK_SIMULATE ${CHECK_SIMULATE_CELLS:-} -f "$check_dir/$run.f" --top check_fourstate_tb > "$log" 2>&1
  status=$?
  grep '^fourstate:' "$log"
  result=$(grep -E '^FOURSTATE (PASS|FAIL) [0-9]+$' "$log" | tail -1)
  if [ -z "$result" ]; then
    tail -n 20 "$log"
    check_error "the $run run ended without a result (exit $status)"
  fi
  [ "$status" -eq 0 ] || check_error "the $run run exited with $status"
  unknown=${result##* }
  total=$((total + unknown))
  echo "fourstate: $run ${result#FOURSTATE }"
done

[ "$total" -eq 0 ] && check_result PASS "$total"
check_result FAIL "$total"

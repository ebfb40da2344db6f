#!/usr/bin/env bash
# Root-gate assertions on the RTL, over the testbench's stopped-link run
source "$(dirname "$0")/common.sh"
check_begin gates 0
check_need_command CHECK_SIMULATE
check_need designs/tpg.json tb/tpg_tb.sv tb/tpg_gate_check.sv

# The check looks inside the top, so it runs on the RTL alone, beside the sign-off bench
{
  echo "-DFUNCTIONAL"
  check_models
  check_design_files tpg
  echo "model/tpg_model_pkg.sv"
  echo "tb/tpg_tb.sv"
  echo "tb/tpg_gate_check.sv"
  for extra in ${GATES_EXTRA:-}; do
    echo "$extra"
  done
} > "$check_dir/rtl.f"

log=$check_dir/run.log
echo "gates: run, log $log"
$CHECK_SIMULATE ${CHECK_SIMULATE_CELLS:-} -f "$check_dir/rtl.f" --top tpg_tb +test=stopped +period_ns=8.503 > "$log" 2>&1
status=$?
grep 'gate check:' "$log" | head -n 12

summary=$(grep -c '^gate check: link [0-3] stopped' "$log")
[ "$summary" -eq 4 ] || check_error "the run ended without the check's summary (exit $status)"
failures=$(grep -E '^gate check: link 0 stopped' "$log" | sed -E 's/.* ([0-9]+) failures in all/\1/')
expected=$(grep -E '^gate check: link 2 stopped' "$log" | sed -E 's/.*, ([0-9]+) of them where.*/\1/')
[ "$expected" -gt 0 ] || check_error "link 2 was never expected stopped, so the run proves nothing"

[ "$failures" -eq 0 ] && check_result PASS "$failures"
check_result FAIL "$failures"

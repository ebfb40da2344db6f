#!/usr/bin/env bash
# Flat setup and hold of the top with the four partitions linked in, in both modes at the slow and fast corners
source "$(dirname "$0")/common.sh"
check_begin flat 0

modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
unannotated_limit=${FLAT_UNANNOTATED_LIMIT:-50}

check_flat_inputs $corners
[ "$check_tree_built" = 1 ] || echo "flat: clocks are ideal until both levels are routed, so these figures are estimates"

# One timing session for each mode and corner
printf 'flat: %-6s %-5s %9s %9s %10s %9s\n' mode corner setup wns tns hold
worst=""
for mode in $modes; do
  for corner in $corners; do
    log=$check_dir/${mode}_$corner.log
    CHECK_REPORT=$check_dir/${mode}_$corner.rpt check_flat_session "$mode" "$corner" scripts/checks/flat.tcl "$log"
    status=$?
    result=$(grep -E '^FLAT ' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$result" ]; then
      grep -E 'Error|ERROR' "$log" | head -5
      check_error "the $mode $corner session failed (exit $status, log $log)"
    fi
    read -r _ _ _ setup wns tns hold missing <<< "$result"
    printf 'flat: %-6s %-5s %9s %9s %10s %9s\n' "$mode" "$corner" "$setup" "$wns" "$tns" "$hold"
    slews=$(sed -n '/^max slew/,/^max capacitance/p' "$check_dir/${mode}_$corner.rpt" | grep -c VIOLATED)
    [ "$slews" -eq 0 ] || echo "flat: $slews pins over their slew limit in $mode $corner (not judged here), see ${mode}_$corner.rpt"
    [ "$missing" -le "$unannotated_limit" ] ||
      check_error "$missing loaded nets have no parasitics in $mode $corner; the SPEF does not match the netlist"
    worst=$(python3 -c 'import sys; print(min(float(v) for v in sys.argv[1:] if v))' "$setup" "$hold" $worst)
  done
done

python3 -c 'import sys; sys.exit(float(sys.argv[1]) < 0)' "$worst" && check_result PASS "$worst"
check_result FAIL "$worst"

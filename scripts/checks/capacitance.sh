#!/usr/bin/env bash
# Routed load on the memories' read-data outputs against the grade's share of their own limit
source "$(dirname "$0")/common.sh"
limit=$(awk '/^set grade_pin_capacitance \{/ {inside = 1; next} inside && /^\}/ {inside = 0} inside' constraints/grade.sdc 2>/dev/null |
  grep -oE '[0-9]+\.[0-9]+' | sort -g | head -n 1)
check_begin capacitance "${limit:--}"
[ -n "$limit" ] || check_error "constraints/grade.sdc lists no pin limits (grade_pin_capacitance)"

level=tpg_link
corner=${CAPACITANCE_CORNER:-slow}
netlist=$(check_routed_netlist $level) || check_error "$level is not routed: neither its sign-off nor its flow netlist exists"
spef=$(check_first "$check_inputs/signoff/$level/parasitics/$(check_corner_name "$corner").spef" \
  "$check_inputs/$level/final_$corner.spef") || check_error "$level has no $corner SPEF"
check_need "$netlist" "$spef" constraints/grade.sdc
echo "capacitance: $level at $corner, $netlist, $spef"

log=$check_dir/${level}_$corner.log
CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_NETLIST=$netlist CHECK_SPEF=$spef CHECK_SRAMS="$check_srams" \
  sta -threads "$check_threads" -no_init -no_splash -exit scripts/checks/capacitance.tcl > "$log" 2>&1
status=$?
pins=$(grep '^PINS ' "$log" | awk '{print $2}')
if [ "$status" -ne 0 ] || [ -z "$pins" ]; then
  grep -hE 'Error|ERROR|capacitance:' "$log" | head -n 5
  check_error "the $corner session failed (exit $status, log $log)"
fi
[ "$pins" -gt 0 ] || check_error "no memory output with a grade limit is connected in $level"

# Worst headroom first; every pin over its limit is listed
grep '^LOAD ' "$log" | awk '{printf "%s %s %s %.5f\n", $2, $3, $4, $4 - $3}' | sort -k4,4g > "$check_dir/loads.txt"
over=$(awk '$4 < 0' "$check_dir/loads.txt" | wc -l)
read -r worst_pin worst_load worst_limit _ < "$check_dir/loads.txt"
check_limit=$worst_limit
echo "capacitance: $pins loaded pins and $(grep '^PINS ' "$log" | awk '{print $3}') without a load, worst $worst_pin at $worst_load pF against $worst_limit pF"
awk '$4 < 0 {print "capacitance: " $1 " carries " $2 " pF, over its limit of " $3 " pF"}' "$check_dir/loads.txt"
[ "$over" -eq 0 ] && check_result PASS "$worst_load"
check_result FAIL "$worst_load"

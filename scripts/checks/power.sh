#!/usr/bin/env bash
# Idle against full-load standard-cell power, from the workload run on the netlists at the typical corner
source "$(dirname "$0")/common.sh"
check_begin power 15.0
check_need_command CHECK_SIMULATE
annotated_limit=95

# Netlists: routed, else placed
estimate=""
for level in tpg_link tpg; do
  netlist=$(check_routed_netlist $level) ||
    { netlist=$(check_first "$check_inputs/$level/7_place.v") && estimate=yes; } ||
    check_error "$level has neither a routed nor a placed netlist"
  eval "netlist_$level=$netlist"
done
[ -z "$estimate" ] ||
  echo "power: placed netlists without a clock tree and with estimated parasitics, so the figures are estimates"

# Workload run on the netlists
bench=$(python3 -c 'import json; b = json.load(open("designs/tpg.json"))["bench"]; print(b["top"]); print("\n".join(b["files"]))') ||
  check_error "no bench in designs/tpg.json"
bench_top=$(head -n 1 <<< "$bench")

# The three runs take one copy of the testbench, so that all see the same workload
mkdir -p "$check_dir/bench"
bench_files=""
while read -r file; do
  check_need "$file"
  cp "$file" "$check_dir/bench/"
  bench_files+="$check_dir/bench/$(basename "$file")"$'\n'
done < <(tail -n +2 <<< "$bench")
{
  echo "-DFUNCTIONAL"
  check_models
  echo "$netlist_tpg_link"
  echo "$netlist_tpg"
  echo -n "$bench_files"
  echo "scripts/checks/power_dump.sv"
} > "$check_dir/files.f"

# The first run finds the windows, then one run for each window dumps its activity and stops
log=$check_dir/workload.log
$CHECK_SIMULATE ${CHECK_SIMULATE_CELLS:-} -f "$check_dir/files.f" --top "$bench_top" +test=workload > "$log" 2>&1
figure() {
  grep -E "^FIGURE $1 " "$log" | tail -1 | awk '{print $3}'
}
full_from=$(figure full_load_start_ns)
full_to=$(figure full_load_end_ns)
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
[ -n "$full_from" ] && [ -n "$full_to" ] && [ -n "$idle_from" ] && [ -n "$idle_to" ] ||
  { tail -n 5 "$log"; check_error "the workload run prints no FIGURE lines for both windows (log $log)"; }
bench_failed=""
grep -q '^BENCH PASS' "$log" || bench_failed=yes
echo "power: full load from $full_from to $full_to ns, idle from $idle_from to $idle_to ns"
[ -z "$bench_failed" ] || echo "power: the workload run does not end in BENCH PASS, so its traffic is not the one specified"

for window in full idle; do
  from=${window}_from
  to=${window}_to
  vcd=$check_dir/$window.vcd
  rm -f "$vcd"
  $CHECK_SIMULATE ${CHECK_SIMULATE_CELLS:-} -f "$check_dir/files.f" --top "$bench_top" --top check_power_dump \
    +test=workload +dump_from_ns=${!from} +dump_to_ns=${!to} +dump_file=$vcd > "$check_dir/$window.log" 2>&1
  grep -q '^power: activity from' "$check_dir/$window.log" && [ -s "$vcd" ] ||
    { tail -n 5 "$check_dir/$window.log"; check_error "the $window window run wrote no activity (log $check_dir/$window.log)"; }

  # The timer takes a vector value whose code starts with '#' or '$' ("b0101 #H7") for a time
  # or a keyword, and then either stops or reads the rest of the dump wrongly. Such codes get
  # a '%' in front, which is also a legal code character.
  awk '
    body == 0 && $1 == "$var" && ($4 ~ /^[#$]/) && ($2 == "real" || $3 > 1) { $4 = "%" $4 }
    body == 0 && $1 == "$enddefinitions" { body = 1 }
    body == 1 && /^[br][^ ]* [#$]/ { sub(/ /, " %") }
    { print }
  ' "$vcd" > "$vcd.codes" && mv -f "$vcd.codes" "$vcd" ||
    check_error "the $window window's dump could not be rewritten"
done

# Power of each window; macros and pads are left out
check_flat_inputs typical
for window in full idle; do
  log=$check_dir/power_$window.log
  CHECK_VCD=$check_dir/$window.vcd CHECK_VCD_SCOPE=$bench_top/dut CHECK_REPORT=$check_dir/power_$window.rpt \
    check_flat_session func typical scripts/checks/power.tcl "$log"
  status=$?
  [ "$status" -eq 0 ] && [ -s "$check_dir/power_$window.rpt" ] ||
    { grep -E 'Error|ERROR' "$log" | head -5; check_error "the $window power session failed (exit $status, log $log)"; }
  read -r annotated unannotated < <(awk '$1 == "vcd" {v = $2} $1 == "unannotated" {u = $2} END {print v, u}' "$log")
  share=$(python3 -c 'import sys; v, u = map(int, sys.argv[1:]); print(round(100.0 * v / max(v + u, 1), 1))' "$annotated" "$unannotated") ||
    check_error "no activity annotation in $log"
  python3 -c 'import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))' "$share" "$annotated_limit" ||
    check_error "only $share% of the pins get activity from the $window window"
  power=$(awk '$1 == "Total" {t = $5} $1 == "Macro" {m = $5} $1 == "Pad" {p = $5} END {printf "%.6f", (t - m - p) * 1000}' \
    "$check_dir/power_$window.rpt")
  negative=$(awk '$5 ~ /^-/ {print $1}' "$check_dir/power_$window.rpt" | head -1)
  [ -z "$negative" ] || check_error "the $window window gives negative power ($negative), so its activity was misread"
  echo "power: $window window $power mW of standard cells, activity on $share% of the pins"
  eval "power_$window=$power"
done

ratio=$(python3 -c 'import sys; print(round(100.0 * float(sys.argv[1]) / float(sys.argv[2]), 2))' "$power_idle" "$power_full") ||
  check_error "no full-load power"
echo "power: idle is $ratio% of full load${estimate:+ (estimate)}"
[ -z "$bench_failed" ] || check_result FAIL "$ratio"
python3 -c 'import sys; sys.exit(float(sys.argv[1]) > float(sys.argv[2]))' "$ratio" "$check_limit" && check_result PASS "$ratio"
check_result FAIL "$ratio"

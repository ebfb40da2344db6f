#!/usr/bin/env bash
# Hand-off views of both levels: pins across the views, each view read back, the top timed with the partitions' Liberty views against flat,
# and each level's ports through its own Liberty view against flat
source "$(dirname "$0")/common.sh"
tolerance=${VIEWS_TOLERANCE:-0.05}
check_begin views "$tolerance"
check_need_command CHECK_LAYOUT

views=${VIEWS_INPUTS:-$check_inputs/views}
parts=${VIEWS_PARTS:-pins read timing ports}
levels="tpg_link tpg"
modes="func shift"
corners="slow typical fast"
faults=0

for level in $levels; do
  check_need "$views/$level/$level.gds" "$views/$level/$level.lef" "$views/$level/$level.v" "$views/$level/${level}_power.v"
  for corner in $corners; do
    check_need "$views/$level/${level}_$corner.lib" "$views/$level/${level}_$corner.spef"
  done
  for mode in $modes; do
    check_need "$views/$level/${level}_$mode.sdc"
  done
done

# Pins of the LEF against the GDS, the netlists and the Liberty views
if [[ " $parts " == *" pins "* ]]; then
  [ -n "${PYTHON_EXE:-}" ] || check_error "PYTHON_EXE (a Python with the klayout module) is not set"
  for level in $levels; do
    "$PYTHON_EXE" scripts/checks/views_pins.py "$level" "$views/$level" > "$check_dir/pins_$level.log" 2>&1
    status=$?
    grep '^views:' "$check_dir/pins_$level.log" | tail -n 21
    grep -q "^views: $level: .* faults$" "$check_dir/pins_$level.log" ||
      { tail -n 5 "$check_dir/pins_$level.log"; check_error "the pin comparison of $level did not finish"; }
    [ "$status" -eq 0 ] || faults=$((faults + 1))
  done
fi

# Each view read back by the layout tool: the level as a block at each corner, its netlist with
# supplies, and its netlist with parasitics and constraints at each corner and mode. Any warning
# or error counts.
read_session() {
  local level=$1 session=$2 corner=$3 mode=$4 log srams="" blocks=""
  log=$check_dir/read_${level}_${session}_$corner${mode:+_$mode}.log
  [ "$level" = tpg_link ] && srams=$check_srams
  [ "$level" = tpg ] && blocks=tpg_link
  CHECK_LEVEL=$level CHECK_VIEWS=$views CHECK_CORNER=$corner CHECK_SESSION=$session CHECK_MODE=$mode \
  CHECK_SRAMS="$srams" CHECK_BLOCKS="$blocks" $CHECK_LAYOUT scripts/checks/views_read.tcl > "$log" 2>&1
  local status=$?
  local result
  result=$(grep '^VIEWS ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    grep -E 'ERROR|Error' "$log" | head -n 3
    echo "views: reading $level as $session at $corner${mode:+ in $mode} failed (exit $status, log $log)"
    faults=$((faults + 1))
    return
  fi
  echo "$result"
  if [ "$session" = design ] && [ "$(awk '{print $NF}' <<< "$result")" != 0 ]; then
    echo "views: loaded nets of $level without parasitics at $corner"
    faults=$((faults + 1))
  fi
}
if [[ " $parts " == *" read "* ]]; then
  for level in $levels; do
    read_session "$level" power slow ""
    for corner in $corners; do
      read_session "$level" block "$corner" ""
      for mode in $modes; do
        read_session "$level" design "$corner" "$mode"
      done
    done
  done
  warnings=$(cat "$check_dir"/read_*.log | grep -E 'WARNING|Warning|ERROR|Error' | sort | uniq -c)
  if [ -n "$warnings" ]; then
    echo "views: messages while reading the views back:"
    echo "$warnings"
    faults=$((faults + 1))
  else
    echo "views: every view read back without a warning"
  fi
fi

# The top with the partitions flat and as their Liberty views, on the same netlist, parasitics and
# constraints of the top. Only paths that end in the top or cross a partition's edge are compared,
# because a path inside a partition has no arc in its view. Register paths that read better with
# the views than flat by more than the tolerance fail. Port paths are listed apart and not judged,
# since their budgets follow the mean clock arrival over the registers that each run can see.
worst_gap=0
if [[ " $parts " == *" timing "* ]]; then
  check_flat_inputs slow fast
  [ "$check_tree_built" = 1 ] || check_error "both levels must be routed to compare their views"
  table=$check_dir/timing.txt
  printf '%-6s %-5s %-9s %8s %8s %8s %8s %8s %8s\n' mode corner paths setup view gap hold view gap > "$table"
  for mode in $modes; do
    for corner in slow fast; do
      flat_log=$check_dir/timing_flat_${mode}_$corner.log
      view_log=$check_dir/timing_view_${mode}_$corner.log
      rm -f "$flat_log" "$view_log"
      CHECK_LINK_LIBERTY="" CHECK_REPORT=$check_dir/timing_flat_${mode}_$corner.rpt \
        check_flat_session "$mode" "$corner" scripts/checks/views_timing.tcl "$flat_log" &
      CHECK_LINK_LIBERTY=$views/tpg_link/tpg_link_$corner.lib CHECK_REPORT=$check_dir/timing_view_${mode}_$corner.rpt \
        check_flat_session "$mode" "$corner" scripts/checks/views_timing.tcl "$view_log"
      wait
      flat=$(grep '^EDGE ' "$flat_log" | tail -n 1)
      view=$(grep '^EDGE ' "$view_log" | tail -n 1)
      if [ -z "$flat" ] || [ -z "$view" ]; then
        grep -hE 'Error|ERROR' "$flat_log" "$view_log" | head -n 5
        check_error "the $mode $corner timing sessions failed (logs $flat_log, $view_log)"
      fi
      [ "$(awk '{print $NF}' <<< "$flat")" = "$(awk '{print $NF}' <<< "$view")" ] ||
        check_error "the flat top and the one with views have different partition pins in $mode $corner"
      worst_gap=$(python3 -c 'import sys
mode, corner, flat, view, worst = sys.argv[1], sys.argv[2], sys.argv[3].split()[3:7], sys.argv[4].split()[3:7], float(sys.argv[5])
flat, view = [float(v) for v in flat], [float(v) for v in view]
for index, paths in enumerate(["registers", "ports"]):
    setup, hold = view[index] - flat[index], view[index + 2] - flat[index + 2]
    print(f"{mode:6} {corner:5} {paths:9} {flat[index]:8.3f} {view[index]:8.3f} {setup:8.3f} {flat[index + 2]:8.3f} {view[index + 2]:8.3f} {hold:8.3f}",
          file=sys.stderr)
    if paths == "registers":
        worst = max(worst, setup, hold)
print(f"{worst:.3f}")' "$mode" "$corner" "$flat" "$view" "$worst_gap" 2>> "$table") ||
        check_error "the $mode $corner results could not be compared"
    done
  done
  sed 's/^/views: /' "$table"
  python3 -c 'import sys; sys.exit(float(sys.argv[1]) > float(sys.argv[2]))' "$worst_gap" "$tolerance" || {
    echo "views: register paths read up to $worst_gap ns better with the partitions' Liberty views than flat"
    faults=$((faults + 1))
  }
fi

# Each port of a level through its Liberty view against the level flat, on the netlists and
# parasitics of the same hand-off set, in func at the slow and fast corners. Each port's worst setup
# and hold path is compared, input to register and register to output alike, and a port whose view
# reads more than the tolerance away from flat, either way, fails. The resets are listed but not
# judged, because their bound ignores the clock latency inside the level, which a view cannot leave
# out of its arc. The flat check times them across the hierarchy.
if [[ " $parts " == *" ports "* ]]; then
  port_levels=${VIEWS_PORT_LEVELS:-$levels}
  port_corners=${VIEWS_PORT_CORNERS:-slow fast}
  table=$check_dir/ports.txt
  printf '%-8s %-5s %6s %5s %8s %-40s %8s %-40s\n' level corner ports paths setup "worst setup port" hold "worst hold port" > "$table"
  port_faults=0
  for level in $port_levels; do
    wrapper=$check_dir/${level}_view.v
    python3 scripts/checks/views_wrapper.py "$views/$level/$level.v" "$level" "$wrapper" ||
      check_error "no wrapper for the Liberty view of $level"
    resets=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join([design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]))' "designs/$level.json") ||
      check_error "no reset ports in designs/$level.json"
    netlists=$views/$level/$level.v
    partitions=""
    [ "$level" = tpg ] && netlists="$views/tpg_link/tpg_link.v $views/tpg/tpg.v" && partitions=$check_partitions
    for corner in $port_corners; do
      flat_log=$check_dir/ports_flat_${level}_$corner.log
      view_log=$check_dir/ports_view_${level}_$corner.log
      export CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_SDC=constraints/$level/func.sdc CHECK_SRAMS="$check_srams"
      CHECK_VIEW="" CHECK_NETLISTS="$netlists" CHECK_SPEF=$views/$level/${level}_$corner.spef CHECK_PARTITIONS="$partitions" \
      CHECK_PARTITION_SPEF=$views/tpg_link/tpg_link_$corner.spef \
        sta -threads "$check_threads" -no_init -no_splash -exit scripts/checks/views_ports.tcl > "$flat_log" 2>&1 &
      CHECK_VIEW=$views/$level/${level}_$corner.lib CHECK_WRAPPER=$wrapper \
        sta -threads "$check_threads" -no_init -no_splash -exit scripts/checks/views_ports.tcl > "$view_log" 2>&1
      wait
      if ! grep -q "^PORTS $level $corner " "$flat_log" || ! grep -q "^PORTS $level $corner " "$view_log"; then
        grep -hE 'Error|ERROR' "$flat_log" "$view_log" | head -n 5
        check_error "the port sessions of $level at $corner failed (logs $flat_log, $view_log)"
      fi
      result=$(python3 scripts/checks/views_ports.py "$level" "$corner" "$flat_log" "$view_log" "$tolerance" \
        "$check_dir/ports_${level}_$corner.txt" "$resets") ||
        check_error "the ports of $level at $corner could not be compared"
      printf '%s\n' "${result% *}" >> "$table"
      port_faults=$((port_faults + ${result##* }))
      worst_gap=$(python3 -c 'import sys; print(f"{max(float(sys.argv[1]), abs(float(sys.argv[2])), abs(float(sys.argv[3]))):.3f}")' \
        "$worst_gap" "$(awk '{print $5}' <<< "$result")" "$(awk '{print $7}' <<< "$result")")
    done
  done
  sed 's/^/views: /' "$table"
  if [ "$port_faults" -gt 0 ]; then
    echo "views: $port_faults port paths read more than $tolerance ns away from flat through the views, or exist on one side only"
    faults=$((faults + 1))
  fi
fi

echo "views: $faults failed parts"
[ "$faults" -eq 0 ] && check_result PASS "$worst_gap"
check_result FAIL "$worst_gap"

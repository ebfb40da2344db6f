#!/bin/bash
# Equivalence of a placed netlist with the RTL, scan held off
# equiv.sh LEVEL NETLIST STAGES_DIR WORK_DIR "CLOCKS" "RESETS" "MACROS" "BLACKBOXES" RTL_FILES..
# RESETS are input=level words, such as core_rst_n=0
set -euo pipefail

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
clocks=$5
resets=$6
macros=$7
boxes=$8
shift 8
files=()
for file in "$@"; do
  files+=("$(realpath "$file")")
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${FLOW_THREADS:-8}
budget=${EQUIVALENCE_BUDGET_S:-1200}

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
box_words=()
for box in $boxes; do
  box_words+=(--blackbox "$box")
done

# Reference without the scan outputs, which stitching rewires
if ! gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --threads "$threads" \
    --remove-port scan_out -o in/reference.v --findings in/findings.txt "${files[@]}" > reference.log 2>&1; then
  tail -5 reference.log
  echo "equivalence: $level has no reference"
  exit 2
fi

# Netlist copy with scan_out turned into a plain wire
python3 - "$netlist" in/netlist.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
grep -q "wire.* scan_out;" in/netlist.v

cp -r "$stages" in/stages

quoted() {
  local out=() item
  for item in "$@"; do
    out+=("'$item'")
  done
  local IFS=,
  echo "[${out[*]}]"
}
clock_list=$(quoted $clocks)
reset_map=$(echo $resets | sed 's/=/: /g; s/ \([a-z]\)/, \1/g')

# The kit has no plain flop with a set pin, so a register that presets holds its complement
# in a flop with a clear pin. It then has no partner of its own, which the rule on control
# pulses refuses, so that rule is off and glitches stay unchecked.
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $clock_list
constants: {scan_en: 0}
control_rule: off
reset: {$reset_map}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: check.log
YAML

status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
tail -5 equivalence.log
case $status in
  0) echo "equivalence: $level netlist equals the RTL" ;;
  1) echo "equivalence: $level netlist differs from the RTL" ;;
  *) echo "equivalence: $level no answer (exit $status)" ;;
esac
exit $status

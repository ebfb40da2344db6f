#!/usr/bin/env bash
# The testbench's period_both_loaded run over more trials than its sign-off run holds
set -uo pipefail
cd "$(dirname "$0")/.."

simulate=${SIMULATE:?the simulator command comes from make}
trials=${ROUND_TRIALS:-24}
out=${ROUND_BUILD:-build/rounds}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# The kit's cell and memory models, then the design and the testbench as sign-off takes them
{
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$sram.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c 'import json; design = json.load(open("designs/tpg.json")); print("\n".join(design["files"] + design["bench"]["files"]))'
} > "$out/files.f"

log=$out/run.log
echo "rounds: $((2 * trials + 1)) trials, log $log"
$simulate -f "$out/files.f" --top tpg_tb +test=period_both_loaded +trials="$trials" +period_ns=8.503 > "$log" 2>&1
grep -E 'period trial [0-9]+: MARKER_PERIOD|trials lost' "$log" | sed 's/^\[[^]]*\] [0-9.]* ns, //'
grep -E '^BENCH (PASS|FAIL)$' "$log"
grep -q '^BENCH PASS$' "$log"

# Shared settings and helpers of the project's own checks, sourced by each check script

set -uo pipefail

check_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$check_root"

check_build=${CHECK_BUILD:-build/checks}
check_inputs=${CHECK_INPUTS:-build}
check_threads=${CHECK_THREADS:-2}
check_kit=$PDK_ROOT/ihp-sg13g2/libs.ref
check_cells=$check_kit/sg13g2_stdcell
check_srams="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
check_partitions="u_link0 u_link1 u_link2 u_link3"

# Result line
# Every way out of a script passes through check_result, and an error on the way gives FAIL with
# the figure "error", so a check that could not run is never read as a pass.
check_name=unnamed
check_limit=-
check_done=0

check_result() {
  local verdict=$1 figure=$2
  check_done=1
  echo "CHECK $check_name $verdict $figure $check_limit"
  if [ "$verdict" = PASS ]; then
    exit 0
  fi
  exit 1
}

check_error() {
  echo "$check_name: $*"
  check_result FAIL error
}

check_on_exit() {
  local status=$?
  if [ "$check_done" = 0 ]; then
    echo "CHECK $check_name FAIL error $check_limit"
    [ "$status" -ne 0 ] || status=1
  fi
  exit "$status"
}
trap check_on_exit EXIT

check_begin() {
  check_name=$1
  check_limit=$2
  check_dir=$check_build/$check_name
  mkdir -p "$check_dir"
}

check_need() {
  local path
  for path in "$@"; do
    [ -s "$path" ] || check_error "missing input $path"
  done
}

check_need_command() {
  local variable=$1
  [ -n "${!variable:-}" ] || check_error "$variable is not set (make check-* sets it from tools/checks_tools.mk)"
}

# First file of a list that exists
check_first() {
  local path
  for path in "$@"; do
    if [ -s "$path" ]; then
      echo "$path"
      return 0
    fi
  done
  return 1
}

# Simulation models of the kit's cells and SRAMs, one a line
check_models() {
  local sram
  echo "$check_cells/verilog/sg13g2_udp.v"
  echo "$check_cells/verilog/sg13g2_stdcell.v"
  for sram in $check_srams; do
    echo "$check_kit/sg13g2_sram/verilog/$sram.v"
  done
  echo "$check_kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

# Design files of a level, from its design description
check_design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json"
}

# Routed netlist of a level, from sign-off's output or the flow's
# Sign-off names its parasitics by the kit's corner
check_corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    typical) echo typ_1p20V_25C ;;
    *) echo "$1" ;;
  esac
}

check_routed_netlist() {
  check_first "$check_inputs/signoff/$1/layout/final.v" "$check_inputs/$1/final.v"
}

# Netlist and parasitics of both levels for a flat run, for the corners given
# Routed levels give their netlist and extracted SPEF for each corner. A placed level gives a
# netlist written from its placed layout and one SPEF estimated from placement for every corner.
check_flat_inputs() {
  local corners=$* level routed netlist corner spef def blocks_lef blocks_lib
  check_routed_levels=0
  for level in tpg_link tpg; do
    routed=$(check_routed_netlist $level)
    if [ -n "$routed" ]; then
      netlist=$routed
      for corner in $corners; do
        spef=$(check_first "$check_inputs/signoff/$level/parasitics/$(check_corner_name "$corner").spef" \
          "$check_inputs/$level/final_$corner.spef") ||
          check_error "$level is routed ($routed) but has no $corner SPEF"
        eval "check_spef_${level}_$corner=$spef"
      done
      check_routed_levels=$((check_routed_levels + 1))
      echo "$check_name: $level routed, $netlist"
    else
      def=$check_inputs/$level/7_place.def
      [ -s "$def" ] || check_error "$level has neither a routed nor a placed layout"
      blocks_lef=""
      blocks_lib=""
      if [ "$level" = tpg ]; then
        blocks_lef=$check_inputs/tpg_link/abstract/tpg_link.lef
        blocks_lib=$check_inputs/tpg_link/abstract/tpg_link_slow.lib
        check_need "$blocks_lef" "$blocks_lib"
      fi
      spef=$check_dir/${level}_estimate.spef
      netlist=$check_dir/${level}_estimate.v
      rm -f "$spef" "$netlist"
      CHECK_SRAMS="$([ "$level" = tpg_link ] && echo "$check_srams")" CHECK_BLOCK_LEFS="$blocks_lef" \
      CHECK_BLOCK_LIBS="$blocks_lib" CHECK_DEF=$def CHECK_SPEF=$spef CHECK_NETLIST=$netlist \
        openroad -threads "$check_threads" -no_splash -exit scripts/checks/estimate.tcl > "$check_dir/${level}_estimate.log" 2>&1 ||
        { tail -n 5 "$check_dir/${level}_estimate.log"; check_error "estimating the parasitics of $level failed"; }
      check_need "$spef" "$netlist"
      for corner in $corners; do
        eval "check_spef_${level}_$corner=$spef"
      done
      echo "$check_name: $level placed, netlist and estimated parasitics from $def"
    fi
    eval "check_netlist_$level=$netlist"
  done

  # The clocks are propagated once both levels have their trees
  check_tree_built=0
  [ "$check_routed_levels" -eq 2 ] && check_tree_built=1
  return 0
}

# One flat session in the timer: mode, corner, script, log
check_flat_session() {
  local mode=$1 corner=$2 script=$3 log=$4 top_spef link_spef
  top_spef=check_spef_tpg_$corner
  link_spef=check_spef_tpg_link_$corner
  CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=constraints/tpg/$mode.sdc CHECK_SRAMS="$check_srams" \
  CHECK_TOP=tpg CHECK_TOP_NETLIST=$check_netlist_tpg CHECK_LINK_NETLIST=$check_netlist_tpg_link \
  CHECK_TOP_SPEF=${!top_spef} CHECK_LINK_SPEF=${!link_spef} \
  CHECK_PARTITIONS="$check_partitions" CHECK_TREE_BUILT=$check_tree_built \
    sta -threads "$check_threads" -no_init -no_splash -exit "$script" > "$log" 2>&1
}

#!/usr/bin/env bash
# Four-state reset check of calib_engine, on the RTL or on a netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
netlist_list=""
seed=1
work=$root/build/checks/four_state

# The simulator is reached through its hook in tools/, which turns a file list into its own command.
simulator=${FOUR_STATE_SIM:-$root/tools/four_state_sim.sh}

elapsed() {
  local tenths=$((($2 - $1) / 100000000))
  echo "$((tenths / 10)).$((tenths % 10))"
}

usage() {
  echo "usage: $0 [--rtl DIR | --netlist FILE_LIST] [--seed N] [--work DIR]" >&2
  echo "  FILE_LIST names the netlist files, one a line; relative paths are taken from its folder" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --netlist) netlist_list=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
[ -x "$simulator" ] || fail "no simulator hook at $simulator"
simulator=$(realpath "$simulator")

mkdir -p "$work"
work=$(cd "$work" && pwd)
file_list=$work/files.f
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Kit models
# FUNCTIONAL selects the memories' behavioural core without their timing wrappers.
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$file_list"

# Design
if [ -n "$netlist_list" ]; then
  mode=netlist
  [ -f "$netlist_list" ] || fail "no netlist file list at $netlist_list"
  list_dir=$(cd "$(dirname "$netlist_list")" && pwd)
  count=0
  while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] || continue
    case $line in
      /*) path=$line ;;
      *) path=$list_dir/$line ;;
    esac
    [ -f "$path" ] || fail "netlist file $path is missing"
    echo "$path" >> "$file_list"
    count=$((count + 1))
  done < "$netlist_list"
  [ $count -gt 0 ] || fail "netlist file list $netlist_list is empty"
else
  mode=rtl
  for module in calib_pkg sync_2ff reset_sync clock_gate lockup_latch sram_2p_256x32 sram_1p_256x64 sram_1p_256x32 \
      code_generator lane_corrector lane_despreader lms_updater element_group \
      beam_integrator reference_former sequencer revision_id control_registers register_bridge ahb_slave calib_engine; do
    [ -f "$rtl_dir/$module.sv" ] || fail "RTL file $rtl_dir/$module.sv is missing"
    echo "$rtl_dir/$module.sv" >> "$file_list"
  done
fi
echo "$root/tb/reset_x_tb.sv" >> "$file_list"

# Run
log=$work/run.log
start=$(date +%s%N)
(cd "$work" && timeout 1800 "$simulator" "$mode" "$file_list" reset_x_tb "$seed") > "$log" 2>&1
status=$?
run_time=$(elapsed "$start" "$(date +%s%N)")

grep '^reset_x_tb: ' "$log" | grep -v -E ': (read |write) ' | sed 's/^reset_x_tb: //'
if [ $status -eq 0 ] && grep -q '^reset_x_tb PASS' "$log"; then
  echo "four-state check on the $mode passed in $run_time s, seed $seed"
  echo "1 passed, 0 failed"
  exit 0
fi

echo "four-state check on the $mode failed with status $status after $run_time s ($log)"
grep -i -E 'error|fatal' "$log" | head -10
echo "0 passed, 1 failed"
exit 1

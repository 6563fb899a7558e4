#!/usr/bin/env bash
# Runs the top-level testbench in Verilator, and with --four-state also in the four-state
# simulator, through its hook in tools/ (BENCH_SIM).
#   scripts/run_bench.sh [--four-state] [--four-state-only] [--seed N] [--jobs N] [--rtl DIR] [--work DIR] [RUN ...]
# --rtl takes the RTL from a scratch copy, for example one with a patch of tests/cases applied.
# A run with a testbench top of its own (reset_window) runs in Verilator only.
set -euo pipefail

cd "$(dirname "$0")/.."

runs_all=(workload converge model_case reset_sample reset_fabric breaks midperiod posted_read overflow collide registers lanes
          adjacent_periods_cut adjacent_periods_swept reset_sample_broadcast reset_sample_posted_read reset_fabric_broadcast
          count_clear count_clear_race count_clear_reset_sample count_clear_reset_fabric
          cancel_seen cancel_seen_race cancel_seen_reset_sample cancel_seen_reset_fabric cancel_seen_sustained
          reset_window)

# runs with a top of their own, and that top's testbench files
declare -A own_top=([reset_window]=reset_window_tb)
declare -A own_files=([reset_window]="tb/calib_tb_pkg.sv tb/calib_port_checks.sv tb/reset_window_tb.sv")
seed=1
jobs=4
use_verilator=1
use_four_state=0
selected=()
rtl=rtl
build=build/tb
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) use_four_state=1 ;;
    --four-state-only) use_four_state=1; use_verilator=0 ;;
    --seed) seed="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    --rtl) rtl="$2"; shift ;;
    --work) build="$2"; shift ;;
    -h|--help) sed -n '2,4p' "$0"; exit 0 ;;
    *) selected+=("$1") ;;
  esac
  shift
done
default_list=0
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${runs_all[@]}")
  default_list=1
fi

mkdir -p "$build"
compgen -G "$rtl/*.sv" > /dev/null || { echo "no RTL in $rtl"; echo "0 passed, 1 failed"; exit 1; }
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

design_sources() {
  ls "$rtl"/*.sv
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
}

# source list
files=$build/files.f
{
  echo +define+FUNCTIONAL
  echo +incdir+tb
  echo tb/calib_tb_pkg.sv
  echo tb/calib_port_checks.sv
  echo tb/calib_activity_checks.sv
  echo tb/calib_activity_binds.sv
  echo tb/calib_engine_tb.sv
  echo tb/calib_rank_probes.sv
  echo tb/calib_count_probes.sv
  design_sources
} > "$files"

# runs of calib_engine_tb, and runs with their own top
bench_runs=()
top_runs=()
for name in "${selected[@]}"; do
  if [ -n "${own_top[$name]:-}" ]; then
    top_runs+=("$name")
  else
    bench_runs+=("$name")
  fi
done

period=6.667
# The activity checks are bound in these runs only, and here every wrapper is RTL.
activity=(+activity +activity_rtl)
passed=0
failed=0

# last line of a log, without the simulator's own trailer
verdict() {
  grep -v -e '^- ' -e '^%' -e '^$' "$1" | tail -n 1
}

judge() {
  local name=$1 log=$2 seconds=$3 tool=$4
  local last
  last=$(verdict "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-8s %-13s pass  %6.1f s\n' "$tool" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-8s %-13s FAIL  %6.1f s  (%s)\n' "$tool" "$name" "$seconds" "$log"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/         /' || true
  fi
  grep '^FIGURE' "$log" | sed 's/^/         /' || true
}

if [ $use_verilator -eq 1 ] && [ ${#bench_runs[@]} -gt 0 ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module calib_engine_tb -f "$files" -Mdir "$build/verilator" -o calib_engine_tb \
    > "$build/verilator_build.log" 2>&1 || { tail -n 30 "$build/verilator_build.log"; echo "0 passed, 1 failed"; exit 1; }
  for name in "${bench_runs[@]}"; do
    log=$build/verilator_$name.log
    start=$(date +%s.%N)
    "$build/verilator/calib_engine_tb" +test="$name" +seed="$seed" "${activity[@]}" +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    judge "$name" "$log" "$(echo "$end - $start" | bc)" verilator
  done
fi

# Each of these runs builds its own top, from the RTL, the kit's models and its own files.
if [ $use_verilator -eq 1 ]; then
  for name in "${top_runs[@]}"; do
    top=${own_top[$name]}
    top_files=$build/files_$name.f
    {
      echo +define+FUNCTIONAL
      echo +incdir+tb
      printf '%s\n' ${own_files[$name]}
      design_sources
    } > "$top_files"
    log=$build/verilator_$name.log
    mkdir -p "$build/verilator/$top"
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
         --top-module "$top" -f "$top_files" -Mdir "$build/verilator/$top" -o "$top" \
         > "$build/verilator_build_$name.log" 2>&1; then
      start=$(date +%s.%N)
      "$build/verilator/$top/$top" +seed="$seed" +period_ns=$period > "$log" 2>&1 || true
      end=$(date +%s.%N)
    else
      tail -n 30 "$build/verilator_build_$name.log" > "$log"
      start=0
      end=0
    fi
    judge "$name" "$log" "$(echo "$end - $start" | bc)" verilator
  done
fi

# The four-state hook builds calib_engine_tb only, so a run with its own top is refused there
# when it is named, and left out of the default list.
if [ $use_four_state -eq 1 ]; then
  for name in "${top_runs[@]}"; do
    [ $default_list -eq 1 ] && continue
    failed=$((failed + 1))
    printf '%-8s %-13s FAIL  not run, the four-state hook has no top %s\n' four-state "$name" "${own_top[$name]}"
  done
  for name in "${bench_runs[@]}"; do
    log=$build/four_state_$name.log
    start=$(date +%s.%N)
    "${BENCH_SIM:-tools/bench_sim.sh}" "$files" "$seed" "$jobs" \
      +test="$name" +seed="$seed" "${activity[@]}" +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    judge "$name" "$log" "$(echo "$end - $start" | bc)" four-state
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

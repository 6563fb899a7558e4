#!/usr/bin/env bash
# Elaborate and run calib_engine at LANES 2, 3 and 4 in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/checks/lanes
lanes_list="2 3 4"

elapsed() {
  local tenths=$((($2 - $1) / 100000000))
  echo "$((tenths / 10)).$((tenths % 10))"
}

usage() {
  echo "usage: $0 [--rtl DIR] [--lanes \"2 3 4\"] [--work DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "PDK_ROOT does not hold ihp-sg13g2"
  echo "0 passed, 1 failed"
  exit 1
fi

# Sources
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
sources=()
for module in sync_2ff reset_sync clock_gate lockup_latch sram_2p_256x32 sram_1p_256x64 sram_1p_256x32 \
    code_generator lane_corrector lane_despreader lms_updater element_group \
    beam_integrator reference_former sequencer revision_id control_registers register_bridge ahb_slave calib_engine; do
  sources+=("$rtl_dir/$module.sv")
done

mkdir -p "$work"

# Warnings inside the kit's models are not ours to fix.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$work/kit.vlt"

passed=0
failed=0

for lanes in $lanes_list; do
  run_dir=$work/lanes_$lanes
  rm -rf "$run_dir"
  mkdir -p "$run_dir"

  # The sizing parameter lives in the package, so each run gets its own copy.
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$rtl_dir/calib_pkg.sv" > "$run_dir/calib_pkg.sv"

  start=$(date +%s%N)
  verilator --binary --timing -j 4 --threads 1 -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module lanes_tb -GLANES="$lanes" --Mdir "$run_dir/obj" "$work/kit.vlt" \
    "${models[@]}" "$run_dir/calib_pkg.sv" "${sources[@]}" "$root/tb/lanes_tb.sv" > "$run_dir/build.log" 2>&1
  build_status=$?
  middle=$(date +%s%N)
  build_time=$(elapsed "$start" "$middle")

  if [ $build_status -ne 0 ]; then
    echo "LANES=$lanes: elaboration failed after $build_time s ($run_dir/build.log)"
    grep -E '^%(Error|Warning)' "$run_dir/build.log" | head -10
    failed=$((failed + 1))
    continue
  fi

  timeout 900 "$run_dir/obj/Vlanes_tb" > "$run_dir/run.log" 2>&1
  run_status=$?
  run_time=$(elapsed "$middle" "$(date +%s%N)")

  if [ $run_status -eq 0 ] && grep -q "^lanes_tb LANES=$lanes PASS" "$run_dir/run.log"; then
    echo "LANES=$lanes: passed (build $build_time s, run $run_time s)"
    passed=$((passed + 1))
  else
    echo "LANES=$lanes: run failed with status $run_status after $run_time s ($run_dir/run.log)"
    grep 'FAIL at' "$run_dir/run.log" | head -5
    grep -E 'errors$|%Error|%Fatal' "$run_dir/run.log" | head -3
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no LANES value was given"
  failed=1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

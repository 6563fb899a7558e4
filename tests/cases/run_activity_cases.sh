#!/usr/bin/env bash
# Applies each activity case to a scratch copy of the RTL and runs one bench run on it. The run
# must fail, and the bench must name the activity rule that the case breaks.
#   tests/cases/run_activity_cases.sh [--jobs N] [CASE ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
work=$build/checks/activity_cases
jobs=3
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs) jobs="$2"; shift ;;
    *) selected+=("$1") ;;
  esac
  shift
done

# case, bench run, and the rule texts that its failure must name (separated by '|')
cases=(
  "bad_port_read_write registers memory ports idle, read or write"
  "bad_gate_test_enable registers clock-gate test enables low"
  "bad_gate_clock registers missed a rising edge of the sample clock at its clock pin"
  "bad_gate_name registers u_despread_gate has no clock-gate cell in an RTL run"
  "bad_despread_pending posted_read correlation writes three cycles after an integral word"
  "bad_estimate_reply posted_read correlation reads on bus words and posted reads"
  "bad_corr_capture posted_read correlation capture after each read"
  "bad_despread_clock posted_read despreaders clocked two cycles after an integral word"
  "bad_updater_feed posted_read every bus word is an integral or a reference word|updater slots follow reference words"
  "bad_port_a_skip posted_read weight port A on weighted samples"
  "bad_stage_clock posted_read corrector stages follow the weighted samples"
  "bad_weight_capture registers weight capture after each port-B read"
  "bad_window_read_clock registers port-B reads by the sweep and the window"
  "bad_updater_clock posted_read updater clocks follow its slots"
  "bad_input_gate registers partition input one cycle after the west registers"
  "bad_port_gates posted_read east registers six cycles after the partition input|west and beam registers on valid port cycles"
  "bad_integral_enable posted_read chip-integral reads by integration or readout"
  "bad_readout_address posted_read every integral word read three cycles before the pins"
  "bad_integral_capture posted_read chip-integral capture after each read"
  "bad_integrator_hold posted_read integrator clock stops 7 cycles after its last read or 3 after its last write"
  "bad_reference_return posted_read reference reads by despreading, sweep and posted reads"
  "bad_reference_write posted_read reference writes seven cycles after an integral word"
  "bad_reference_capture posted_read reference capture after each read"
  "bad_reference_hold posted_read reference former clock runs at least 16 cycles"
  "bad_bus_register posted_read top broadcast register one cycle before each word at the pins"
  "bad_sweep_copy_gate workload memories disabled and gates closed in idle"
  "bad_no_sweep workload run workload judged no cycle"
)

passed=0
failed=0
result() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2: $3"
  else
    failed=$((failed + 1))
    echo "FAIL $2: $3"
  fi
}

mkdir -p "$work"
for entry in "${cases[@]}"; do
  read -r name run wanted <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  scratch=$work/$name
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -r rtl "$scratch/rtl"
  if ! patch -s -p1 -d "$scratch" < "tests/cases/$name.patch" > "$scratch/patch.log" 2>&1; then
    result 1 "$name" "the patch does not apply ($scratch/patch.log)"
    continue
  fi
  scripts/run_bench.sh --jobs "$jobs" --rtl "$scratch/rtl" --work "$scratch/tb" "$run" > "$scratch/bench.log" 2>&1
  status=$?
  rm -rf "$scratch/tb/verilator"
  log=$scratch/tb/verilator_$run.log
  missing=""
  IFS='|' read -r -a texts <<< "$wanted"
  for text in "${texts[@]}"; do
    grep -q -F -- "$text" "$log" 2> /dev/null || missing="$missing '$text'"
  done
  if [ $status = 0 ]; then
    result 1 "$name" "the $run run passed"
  elif [ -n "$missing" ]; then
    result 1 "$name" "the $run run failed without naming$missing ($log)"
  else
    result 0 "$name" "$(grep -m 1 -F -- "${texts[0]}" "$log")"
  fi
done

echo "activity cases: $passed passed, $failed failed"
[ $failed = 0 ]

#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL: equivalence.sh LEVEL
set -euo pipefail

level=$1
top=$SYNTH_TOP
build=${BUILD:-build}
netlist=$(realpath "${EQUIV_NETLIST:-$build/$level/final.v}")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
read -r -a clocks <<< "$EQUIV_CLOCKS"
mapfile -t libs < <(realpath $EQUIV_LIBS)
read -r -a boxes <<< "${SYNTH_BLACKBOXES:-}"

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
mkdir -p "${EQUIV_WORK:=$build/$level/equivalence}"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/inputs" "$work/stages" "$work/synth"
mkdir -p "$work/inputs" "$work/synth/reports" "$work/logs"

# Synthesis stages
# The level is synthesized again with its stages kept. The netlist of this run
# should equal synth.v, or the stages guide the proof less well.
SYNTH_NETLIST=$work/synth/synth.v SYNTH_REPORT_DIR=$work/synth/reports SYNTH_STAGES=$work/stages \
  SYNTH_THREADS=$threads ${GATESYN:-gatesyn} tools/synth_stages.tcl > "$work/logs/synth.log" 2>&1 \
  || { tail -20 "$work/logs/synth.log"; exit 5; }
if ! cmp -s "$work/synth/synth.v" "$build/$level/synth.v"; then
  echo "equivalence: the stages come from a netlist other than $build/$level/synth.v" >&2
fi

# Reference
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in "${boxes[@]}"; do
  box_options+=(--blackbox "$box")
done
# shellcheck disable=SC2086
${GATESYN:-gatesyn} ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --threads "$threads" --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" \
  $SYNTH_FILES > "$work/logs/reference.log" 2>&1 \
  || { tail -20 "$work/logs/reference.log"; exit 4; }

# Netlist without the test-only connections
# The scan outputs go, as they do from the reference. The lockup latches at
# the partition edges are in the RTL and pair by name. The clock tree drives
# an SRAM clock pin behind a clock gate through a copy of that gate, taken
# from an earlier tap of the ungated tree. A copy whose enable, test enable
# and clock come from the same sources as exactly one gate of the RTL gives
# the same clock as that gate. It becomes a buffer from that gate's output,
# so that every clock gate of the netlist has its partner.
python3 tools/equivalence_netlist.py "$netlist" "$work/inputs/netlist.v" --top "$top" --remove-output scan_out \
  --gate-copies '.*_sram_clock_[0-9]+' > "$work/logs/netlist.log" || exit 5
cat "$work/logs/netlist.log"

# Job
quoted() {
  local list=() item
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "[${list[*]}]"
}
cd "$work"
{
  echo "input_paths:"
  echo "  - 'inputs/reference.v'"
  echo "  - 'inputs/netlist.v'"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  echo "constants: {scan_en: 0}"
  # Crossings between the two clocks are left to the sign-off CDC check.
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'logs/eqcheck.log'"
} > job.yaml

# Proof
status=0
/usr/bin/time -f "equivalence: $level took %e s wall and %M kB" -o logs/usage.txt \
  ${EQCHECK:-eqcheck} --config job.yaml > logs/eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' logs/eqcheck.out | cut -c1-400 || true
cat logs/usage.txt

# Verdict
# eqcheck exits 2 for no answer for any reason, so the last line says whether
# the wall budget ran out. A listed miss names this line, not the exit alone.
verdict_line=$(grep -E 'Verdict: [A-Z]+ ' logs/eqcheck.out | tail -1 || true)
verdict=$(sed -E 's/.*Verdict: ([A-Z]+) .*/\1/' <<< "$verdict_line")
if [ "$verdict" = INCONCLUSIVE ] && [[ $verdict_line == *budget-exhausted* ]]; then
  verdict="$verdict at a budget of $budget s"
fi
echo "equivalence: ${verdict:-no verdict from eqcheck}, $level exit $status"
exit "$status"

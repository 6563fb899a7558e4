#!/usr/bin/env bash
# Gate-level simulation hook:
#   netlist_sim.sh [--activity FILE SCOPE FROM_NS TO_NS] FILE_LIST TOP SEED [+PLUSARG ...]
# The netlist runs from X on the kit's cell models, with their timing checks
# off. With --activity the run writes the toggle counts of every net below
# SCOPE (a dotted instance path) between the two times as SAIF, and ends at
# TO_NS.
set -u

activity=()
stop_ps=""
if [ "${1:-}" = --activity ]; then
  # Times are in ticks of the run's precision, 1 ps with the testbenches' timescale.
  from_ps=$(awk -v t="$4" 'BEGIN { printf "%.0f", t * 1000 }')
  stop_ps=$(awk -v t="$5" 'BEGIN { printf "%.0f", t * 1000 }')
  activity=(--activity "$2" --activity-scope "$3" --activity-from "$from_ps" -timeout "$stop_ps")
  shift 5
fi

file_list=$1
top=$2
seed=$3
shift 3

threads=${SIM_THREADS:-4}
status_file=$(mktemp)
"${POPPY:-poppy}" sim -f "$file_list" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" -nospecify \
  --status "$status_file" --status-ended "${activity[@]}" "$@"
result=$?

# A windowed run ends at its stop time, which the simulator reports as a timeout.
if [ -n "$stop_ps" ] && grep -q '^timeout ' "$status_file"; then
  result=0
fi
sed 's/^/run status: /' "$status_file"
rm -f "$status_file"
exit $result

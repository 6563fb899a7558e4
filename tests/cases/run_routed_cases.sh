#!/usr/bin/env bash
# Damages scratch copies of the routed partition and runs the routed checks on
# them. Every check must fail on its damaged copy, and fail because of the
# damage. LAYOUT_TCL and TIMER_TCL give the command lines of the router and the timer.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}
partition=$build/element_group
work=$build/checks/routed_cases
: "${LAYOUT_TCL:?LAYOUT_TCL must give the router's command line}"
: "${TIMER_TCL:?TIMER_TCL must give the timer's command line}"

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

level_env() {
  echo "LEVEL=$1 BUILD_DIR=$build/$1 FLOW_DIR=flow PARTITION_DIR=$partition SDC_FILE=constraints/$1.func.sdc"
}

summary_line() {
  grep -E '^(clock trunks|utilization|flat_timing|clock_skew)' "$1" | tail -1
}

for file in final.odb final.def final.v final.spef; do
  if [ ! -r "$partition/$file" ]; then
    echo "FAIL inputs: $partition/$file is missing"
    echo "routed cases: 0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Trunk moved to Metal3, and trunk narrowed
for mode in layer narrow; do
  env BAD_TRUNK_IN="$partition/final.odb" BAD_TRUNK_OUT="$work/trunk_$mode.odb" BAD_TRUNK_MODE=$mode \
    $LAYOUT_TCL tests/cases/bad_clock_trunk.tcl > "$work/trunk_$mode.make.log" 2>&1
  damage=$(grep '^bad_clock_trunk:' "$work/trunk_$mode.make.log")
  net=$(echo "$damage" | sed -n 's/.* segment of \([^ ]*\) at (\([0-9.]*\) \([0-9.]*\)).*/\1/p')
  x=$(echo "$damage" | sed -n 's/.* at (\([0-9.]*\) .*/\1/p')
  if [ -z "$net" ] || [ ! -r "$work/trunk_$mode.odb" ]; then
    result 1 "trunk_$mode" "no damaged copy ($(tail -1 "$work/trunk_$mode.make.log"))"
    continue
  fi
  env $(level_env element_group) TRUNK_DB="$work/trunk_$mode.odb" TRUNK_REPORT="$work/trunk_$mode.rpt" \
    $LAYOUT_TCL scripts/clock_trunks.tcl > "$work/trunk_$mode.log" 2>&1
  status=$?
  wanted=$([ $mode = layer ] && echo "Metal3 .* layer" || echo "Metal4 +0.200 .* narrow")
  if [ $status != 0 ] && grep -Eq "^$net +$wanted\$" "$work/trunk_$mode.rpt" && grep -Eq "^$net .* $x " "$work/trunk_$mode.rpt"; then
    result 0 "trunk_$mode" "$net at x = $x flagged, $(summary_line "$work/trunk_$mode.log")"
  else
    result 1 "trunk_$mode" "$net at x = $x not flagged, $(summary_line "$work/trunk_$mode.log")"
  fi
done

# Slower wires everywhere for timing, and a slower clock net into the latest
# sample clock pin for skew
mkdir -p "$work/timing" "$work/skew" "$work/spef" "$work/reference"
for case in timing skew spef reference; do
  ln -sf "$root/$partition/final.v" "$work/$case/final.v"
done
ln -sf "$root/$partition/final.spef" "$work/reference/final.spef"
python3 tests/cases/scale_spef_net.py "$partition/final.spef" "$work/timing/final.spef" '*' 2 > /dev/null
head -c 30000000 "$partition/final.spef" > "$work/spef/final.spef"

timing() {
  env $(level_env element_group) BUILD_DIR="$work/$1" CORNER=slow MODE=func $TIMER_TCL scripts/flat_timing.tcl > "$work/$1/timing.log" 2>&1
}
skew() {
  env $(level_env element_group) BUILD_DIR="$work/$1" CORNER=slow $TIMER_TCL scripts/clock_skew.tcl > "$work/$1/skew.log" 2>&1
}
setup_wns() {
  sed -n 's/.*setup WNS \(-*[0-9.]*\).*/\1/p' "$1"
}
spread() {
  sed -n 's/.*spread \([0-9.]*\) ns.*/\1/p' "$1"
}

timing reference
timing timing
status=$?
before=$(setup_wns "$work/reference/timing.log")
after=$(setup_wns "$work/timing/timing.log")
if [ $status != 0 ] && [ -n "$after" ] && [ -n "$before" ] && awk "BEGIN { exit !($after < 0 && $after < $before) }"; then
  result 0 timing "setup WNS $before ns undamaged, $after ns with every wire doubled"
else
  result 1 timing "setup WNS '$before' undamaged, '$after' damaged: $(tail -1 "$work/timing/timing.log")"
fi

skew reference
latest=$(sed -n 's/^All sinks, late: .* to \([^ ]*\)\/CLK (.*/\1/p' "$work/reference/reports/clock_skew_slow.rpt")
clock_net=$(python3 - "$partition/final.v" "$latest" <<'FIND'
import re
import sys
text = open(sys.argv[1]).read()
name = re.escape(sys.argv[2])
found = re.search(r"\s\\?" + name + r"\s*\((.*?)\);", text, re.S)
connection = found and re.search(r"\.CLK\(([^)]*)\)", found.group(1))
print(connection.group(1).strip() if connection else "")
FIND
)
python3 tests/cases/scale_spef_net.py "$partition/final.spef" "$work/skew/final.spef" "$clock_net" 20 > /dev/null
skew skew
status=$?
before=$(spread "$work/reference/skew.log")
after=$(spread "$work/skew/skew.log")
if [ $status != 0 ] && [ -n "$after" ] && [ -n "$before" ] && awk "BEGIN { exit !($after > 0.7 && $after > $before) }"; then
  result 0 skew "spread $before ns undamaged, $after ns with $clock_net to $latest twenty times slower"
else
  result 1 skew "spread '$before' undamaged, '$after' damaged: $(tail -1 "$work/skew/skew.log")"
fi

# Parasitics cut short
timing spef
status=$?
if [ $status != 0 ] && grep -q 'cannot read the parasitics' "$work/spef/timing.log"; then
  result 0 spef "$(tail -1 "$work/spef/timing.log")"
else
  result 1 spef "$(tail -1 "$work/spef/timing.log")"
fi

# Partition DEF cut short, read by the top's utilization
if [ -r "$build/calib_engine/final.odb" ]; then
  tests/cases/truncated_partition_def.sh "$partition/final.def" "$work/truncated.def" 2> /dev/null
  env $(level_env calib_engine) UTILIZATION_PARTITION_DEF="$work/truncated.def" \
    $LAYOUT_TCL scripts/utilization.tcl > "$work/truncated_def.log" 2>&1
  status=$?
  if [ $status != 0 ] && grep -q 'components of' "$work/truncated_def.log"; then
    result 0 truncated_def "$(tail -1 "$work/truncated_def.log")"
  else
    result 1 truncated_def "$(tail -1 "$work/truncated_def.log")"
  fi
else
  result 1 truncated_def "$build/calib_engine/final.odb is missing"
fi

echo "routed cases: $passed passed, $failed failed"
[ $failed = 0 ]

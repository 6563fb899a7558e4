#!/usr/bin/env bash
# Idle power ratio of the whole block, from a busy and an idle window of one top-level run
#   scripts/idle_power.sh [--build DIR] [--netlist FILE] [--partition-netlist FILE]
#     [--top-layout DIR] [--figures LOG] [--activity DIR] [--limit RATIO] [--seed N] [--work DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build
netlist=""
partition_netlist=""
top_layout=""
figures_log=""
activity_dir=""
limit=0.15
min_annotated_pct=95
seed=1
work=""

# The simulator is reached through its hook in tools/. Power is read in
# OpenROAD's stand-alone timer, or in any program that takes its Tcl
# (POWER_TOOL). Two windows run side by side, each on two threads.
simulator=${NETLIST_SIM:-$root/tools/netlist_sim.sh}
power_tool=${POWER_TOOL:-sta -no_init -no_splash -threads 2 -exit}

usage() {
  sed -n '2,4p' "$0" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --top-layout) top_layout=$2; shift 2 ;;
    --figures) figures_log=$2; shift 2 ;;
    --activity) activity_dir=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

top=calib_engine
partition=element_group
bench=calib_engine_tb
scope=calib_engine_tb.dut
bench_files=("$root/tb/calib_tb_pkg.sv" "$root/tb/calib_port_checks.sv" "$root/tb/calib_activity_checks.sv"
  "$root/tb/calib_activity_binds.sv" "$root/tb/calib_engine_tb.sv")
plusargs=(+test=workload +seed="$seed" +activity +period_ns=6.667)
# The top's layout folder gives its SPEF and SDC: the release's by default,
# or an ECO's, whose netlist then comes from the same folder.
top_layout=${top_layout:-$build/$top}
partition_layout=$build/$partition
netlist=${netlist:-$top_layout/final.v}
partition_netlist=${partition_netlist:-$partition_layout/final.v}
work=${work:-$build/checks/idle_power}

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
[ -x "$simulator" ] || fail "no simulator hook at $simulator"
grep -q "^module $top " "$netlist" 2>/dev/null || fail "no module $top in $netlist"
grep -q "^module $partition " "$partition_netlist" 2>/dev/null || fail "no module $partition in $partition_netlist"
for file in "$top_layout/final.spef" "$top_layout/final.sdc" "$partition_layout/final.spef"; do
  [ -s "$file" ] || fail "missing $file"
done

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Snapshot of the layouts' results, so that a rerun of the flow during the
# check cannot mix two versions
snapshot=$work/inputs
rm -rf "$snapshot"
mkdir -p "$snapshot"
cp "$netlist" "$snapshot/$top.v"
cp "$partition_netlist" "$snapshot/$partition.v"
cp "$top_layout/final.spef" "$snapshot/$top.spef"
cp "$top_layout/final.sdc" "$snapshot/$top.sdc"
cp "$partition_layout/final.spef" "$snapshot/$partition.spef"
netlist=$snapshot/$top.v
partition_netlist=$snapshot/$partition.v

# Kit views at the typical corner (1.2 V, 25 °C), the platform's where it has
# them. Sign-off reads power at its typical corner too.
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_view() {
  local kind=$1 name=$2 library=$3
  if [ -f "$platform/$kind/$name.$kind" ]; then
    echo "$platform/$kind/$name.$kind"
  else
    echo "$kit/$library/$kind/$name.$kind"
  fi
}
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
lefs="$(kit_view lef sg13g2_tech sg13g2_stdcell) $(kit_view lef sg13g2_stdcell sg13g2_stdcell)"
libs=$(kit_view lib sg13g2_stdcell_typ_1p20V_25C sg13g2_stdcell)
for macro in $srams; do
  lefs="$lefs $(kit_view lef "$macro" sg13g2_sram)"
  libs="$libs $(kit_view lib "${macro}_typ_1p20V_25C" sg13g2_sram)"
done

# Constraints
# The final SDC names the slow library in its port drivers. The same cell is
# taken from the typical library instead.
sed 's/-library [^ ]* //' "$snapshot/$top.sdc" > "$work/typical.sdc"

# File list, with every partition instance on the partition's final netlist
file_list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in $srams RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$netlist"
  echo "$partition_netlist"
  printf '%s\n' "${bench_files[@]}"
} > "$file_list"

# Windows
# A first run of the whole bench gives the window bounds, unless a log of
# the same bench on the same netlists and seed is given, or the activity of
# an earlier run of this check on the same netlists (--activity) is reused.
if [ -n "$activity_dir" ] && [ -z "$figures_log" ]; then
  figures_log=$activity_dir/windows.log
fi
if [ -z "$figures_log" ]; then
  figures_log=$work/windows.log
  echo "window run of $bench on the final netlists"
  (cd "$work" && timeout 14400 "$simulator" "$file_list" "$bench" "$seed" "${plusargs[@]}") > "$figures_log" 2>&1 \
    || fail "the window run failed ($figures_log)"
  if grep -q 'BENCH FAIL' "$figures_log"; then
    fail "the bench failed on the netlists ($figures_log)"
  fi
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$figures_log" | tail -n 1
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || fail "no window bounds in $figures_log"
done
echo "busy window $busy_start to $busy_end ns, idle window $idle_start to $idle_end ns"

# Activity of all five levels, both windows side by side
run_window() {
  local name=$1 from=$2 to=$3
  (cd "$work" && SIM_THREADS=2 timeout 14400 "$simulator" --activity "$work/$name.saif" "$scope" "$from" "$to" \
    "$file_list" "$bench" "$seed" "${plusargs[@]}") > "$work/$name.log" 2>&1
}
rm -f "$work"/busy.power* "$work"/idle.power*
if [ -n "$activity_dir" ]; then
  for name in busy idle; do
    [ -s "$activity_dir/$name.saif" ] || fail "no $name.saif in $activity_dir"
    [ "$activity_dir/$name.saif" -ef "$work/$name.saif" ] || cp "$activity_dir/$name.saif" "$work/$name.saif"
  done
else
  rm -f "$work"/busy.saif "$work"/idle.saif
  run_window busy "$busy_start" "$busy_end" &
  busy_job=$!
  run_window idle "$idle_start" "$idle_end" &
  idle_job=$!
  wait $busy_job || fail "the busy window run failed ($work/busy.log)"
  wait $idle_job || fail "the idle window run failed ($work/idle.log)"
fi

# Power of each window
# The watched nets tell the window's state: samples, injection, the sweep's
# state (SWEEP_BUSY reads 1 in any state but the first) and each partition's
# broadcast valid.
sweep_state="u_sequencer.sweep_state[0] u_sequencer.sweep_state[1]"
measure() {
  local name=$1
  (cd "$work" && env POWER_TOP=$top POWER_PARTITION=$partition POWER_LEFS="$lefs" POWER_LIBS="$libs" \
    POWER_NETLISTS="$netlist $partition_netlist" \
    POWER_SPEF="$snapshot/$top.spef" POWER_PARTITION_SPEF="$snapshot/$partition.spef" \
    POWER_SDC="$work/typical.sdc" POWER_SAIF="$work/$name.saif" POWER_SCOPE="${scope//.//}" \
    POWER_WATCH_TOP="elem_in_valid inj_enable $sweep_state" POWER_WATCH_PARTITION="bcast_valid" \
    POWER_RESULT="$work/$name.power" $power_tool "$root/scripts/idle_power.tcl") > "$work/$name.power.log" 2>&1
}
measure busy &
busy_job=$!
measure idle &
idle_job=$!
wait $busy_job
wait $idle_job
for name in busy idle; do
  [ -s "$work/$name.power" ] || fail "no power figures for the $name window ($work/$name.power.log)"
done

# Readers of the result files
value() {
  awk -v name="$2" '$1 == name { print $2 }' "$work/$1.power"
}
level_value() {
  awk -v level="$2" -v name="$3" '$1 == "level" && $2 == level { for (i = 3; i < NF; i++) if ($i == name) print $(i + 1) }' \
    "$work/$1.power"
}
watch() {
  awk -v level="$2" -v net="$3" -v field="$4" '$1 == "watch" && $2 == level && $3 == net { print $(3 + field) }' \
    "$work/$1.power"
}
levels=$(awk '$1 == "level" { print $2 }' "$work/busy.power")
partitions=$(echo "$levels" | grep -v '^top$')

# Judgement
passed=0
failed=0
judge() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}
holds() {
  awk "BEGIN { exit !($1) }"
}

# The activity must cover the window that was asked for, within 1%, and every
# driver with a load must have extracted parasitics.
for window in "busy $busy_start $busy_end" "idle $idle_start $idle_end"; do
  read -r name from to <<< "$window"
  covered=$(value $name duration_ns)
  length=$(awk -v f="$from" -v t="$to" 'BEGIN { printf "%.1f", t - f }')
  holds "$covered >= 0.99 * $length && $covered <= 1.01 * $length"
  judge $? "$name window: activity covers $covered ns of $length ns"
  unextracted=$(value $name unextracted_drivers)
  holds "${unextracted:-1} == 0"
  judge $? "$name window: $unextracted loaded drivers without extracted parasitics"
done

# Busy is the sustained workload: samples valid and the sweep running in it.
# Idle starts after the sweep and the broadcast have ended: no valid sample,
# injection off, SWEEP_BUSY at 0 and no broadcast valid in any partition over
# the whole window. A field that the run did not record reads '-'.
quiet() {
  local name=$1 level=$2 net=$3
  [ "$(watch $name "$level" "$net" 1)" != - ] \
    && holds "$(watch $name "$level" "$net" 2) == 0 && $(watch $name "$level" "$net" 3) == 0 && $(watch $name "$level" "$net" 4) == 0"
}
busy_valid=$(watch busy top elem_in_valid 2)
busy_length=$(value busy duration_ns)
busy_sweep=0
for net in $sweep_state; do
  busy_sweep=$((busy_sweep + $(watch busy top "$net" 4 | tr -- - 0)))
done
[ "$busy_valid" != - ] && holds "$busy_valid >= 0.99 * $busy_length && $busy_sweep > 0"
judge $? "busy window: samples valid for $busy_valid of $busy_length ns, sweep state toggled $busy_sweep times"

idle_faults=""
for net in elem_in_valid inj_enable $sweep_state; do
  quiet idle top "$net" || idle_faults="$idle_faults $net"
done
for level in $partitions; do
  quiet idle "$level" bcast_valid || idle_faults="$idle_faults $level/bcast_valid"
done
[ -z "$idle_faults" ]
judge $? "idle window: samples invalid, injection off, sweep and broadcast ended${idle_faults:+ (not so:$idle_faults)}"

# Figures of each level and of the whole block
printf '\n%-20s %9s %10s %10s %8s %10s %10s %9s %9s\n' level instances busy_mw idle_mw ratio busy_clock idle_clock busy_ann idle_ann
block_busy=0
block_idle=0
for level in $levels; do
  busy_mw=$(level_value busy "$level" cells_total_mw)
  idle_mw=$(level_value idle "$level" cells_total_mw)
  block_busy=$(awk -v a="$block_busy" -v b="$busy_mw" 'BEGIN { printf "%.4f", a + b }')
  block_idle=$(awk -v a="$block_idle" -v b="$idle_mw" 'BEGIN { printf "%.4f", a + b }')
  shares=""
  for name in busy idle; do
    annotated=$(level_value $name "$level" pins_annotated)
    unannotated=$(level_value $name "$level" pins_unannotated)
    shares="$shares $(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.2f", (a + u > 0 ? 100 * a / (a + u) : 0) }')"
  done
  read -r busy_share idle_share <<< "$shares"
  printf '%-20s %9s %10.3f %10.3f %8.4f %10.3f %10.3f %8s%% %8s%%\n' "$level" "$(level_value busy "$level" cells)" \
    "$busy_mw" "$idle_mw" "$(awk -v i="$idle_mw" -v b="$busy_mw" 'BEGIN { print (b > 0 ? i / b : 0) }')" \
    "$(level_value busy "$level" clock_total_mw)" "$(level_value idle "$level" clock_total_mw)" "$busy_share" "$idle_share"
  levels_shares="${levels_shares:-} $level:$busy_share:$idle_share"
done
ratio=$(awk -v i="$block_idle" -v b="$block_busy" 'BEGIN { if (b > 0) printf "%.4f", i / b; else print "none" }')
printf '%-20s %9s %10.3f %10.3f %8s\n\n' block "" "$block_busy" "$block_idle" "$ratio"

# The levels must add up to the design's own total of standard cells.
for name in busy idle; do
  sum=$([ $name = busy ] && echo "$block_busy" || echo "$block_idle")
  design=$(value $name design_cells_mw)
  holds "$sum >= 0.999 * $design && $sum <= 1.001 * $design"
  judge $? "$name window: levels add up to $sum mW against the design's $design mW"
done

for entry in $levels_shares; do
  IFS=: read -r level busy_share idle_share <<< "$entry"
  holds "$busy_share >= $min_annotated_pct && $idle_share >= $min_annotated_pct"
  judge $? "$level: $busy_share% and $idle_share% of the pins annotated (busy, idle), at least $min_annotated_pct%"
done

[ "$ratio" != none ] && holds "$ratio <= $limit"
judge $? "whole block: idle $block_idle mW over busy $block_busy mW of standard cells, ratio $ratio, limit $limit"

echo "idle power check: $work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Idle power ratio of a final netlist, from a busy and an idle window of one run
#   scripts/idle_power.sh [--level element_group|calib_engine] [--netlist FILE] [--partition-netlist FILE]
#     [--figures LOG] [--limit RATIO] [--seed N] [--work DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=element_group
netlist=""
partition_netlist=""
figures_log=""
limit=0.15
min_annotated_pct=90
seed=1
work=""

# The simulator is reached through its hook in tools/. Power is read in
# OpenROAD's stand-alone timer, or in any program that takes its Tcl
# (POWER_TOOL).
simulator=${NETLIST_SIM:-$root/tools/netlist_sim.sh}
power_tool=${POWER_TOOL:-sta -no_init -no_splash -threads 2 -exit}

usage() {
  sed -n '2,4p' "$0" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --figures) figures_log=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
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

build=$root/build
case $level in
  element_group)
    bench=element_group_power_tb
    scope=element_group_power_tb.u_dut
    bench_files=("$root/tb/element_group_power_tb.sv")
    plusargs=(+seed="$seed")
    ;;
  calib_engine)
    bench=calib_engine_tb
    scope=calib_engine_tb.dut
    bench_files=("$root/tb/calib_tb_pkg.sv" "$root/tb/calib_port_checks.sv" "$root/tb/calib_engine_tb.sv")
    plusargs=(+test=workload +seed="$seed" +period_ns=6.667)
    ;;
  *) usage ;;
esac
netlist=${netlist:-$build/$level/final.v}
partition_netlist=${partition_netlist:-$build/element_group/final.v}
work=${work:-$build/checks/idle_power/$level}

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
[ -x "$simulator" ] || fail "no simulator hook at $simulator"
grep -q "^module $level" "$netlist" 2>/dev/null || fail "no module $level in $netlist"
layout=$build/$level
for file in "$layout/final.spef" "$layout/final.sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $level = calib_engine ]; then
  grep -q "^module element_group" "$partition_netlist" 2>/dev/null \
    || fail "no module element_group in $partition_netlist"
  [ -f "$build/element_group/final.spef" ] || fail "missing $build/element_group/final.spef"
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Snapshot of the layout's results, so that a rerun of the flow during the
# check cannot mix two versions
snapshot=$work/inputs
rm -rf "$snapshot"
mkdir -p "$snapshot"
cp "$netlist" "$snapshot/$level.v"
cp "$layout/final.spef" "$snapshot/$level.spef"
cp "$layout/final.sdc" "$snapshot/$level.sdc"
netlist=$snapshot/$level.v
if [ $level = calib_engine ]; then
  cp "$partition_netlist" "$snapshot/element_group.v"
  cp "$build/element_group/final.spef" "$snapshot/element_group.spef"
  partition_netlist=$snapshot/element_group.v
  partition_spef=$snapshot/element_group.spef
else
  partition_netlist=""
  partition_spef=""
fi

# Kit views at the typical corner, the platform's where it has them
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
sed 's/-library [^ ]* //' "$snapshot/$level.sdc" > "$work/typical.sdc"

# File list
file_list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in $srams RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$netlist"
  [ -n "$partition_netlist" ] && echo "$partition_netlist"
  printf '%s\n' "${bench_files[@]}"
} > "$file_list"

# Windows
# A first run of the whole bench gives the window bounds, unless a log of
# the same bench on the same netlist and seed is given.
if [ -z "$figures_log" ]; then
  figures_log=$work/windows.log
  echo "window run of $bench on $level"
  (cd "$work" && timeout 14400 "$simulator" "$file_list" "$bench" "$seed" "${plusargs[@]}") > "$figures_log" 2>&1 \
    || fail "the window run failed ($figures_log)"
  if grep -q 'BENCH FAIL' "$figures_log"; then
    fail "the bench failed on the netlist ($figures_log)"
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

# Activity, both windows side by side
run_window() {
  local name=$1 from=$2 to=$3
  (cd "$work" && SIM_THREADS=2 timeout 14400 "$simulator" --activity "$work/$name.saif" "$scope" "$from" "$to" \
    "$file_list" "$bench" "$seed" "${plusargs[@]}") > "$work/$name.log" 2>&1
}
rm -f "$work"/busy.saif "$work"/idle.saif "$work"/busy.power "$work"/idle.power
run_window busy "$busy_start" "$busy_end" &
busy_job=$!
run_window idle "$idle_start" "$idle_end" &
idle_job=$!
wait $busy_job || fail "the busy window run failed ($work/busy.log)"
wait $idle_job || fail "the idle window run failed ($work/idle.log)"

# Power of each window
measure() {
  local name=$1
  (cd "$work" && env POWER_TOP=$level POWER_LEFS="$lefs" POWER_LIBS="$libs" \
    POWER_NETLISTS="$netlist $partition_netlist" \
    POWER_SPEF="$snapshot/$level.spef" \
    ${partition_spef:+POWER_PARTITION_SPEF="$partition_spef"} \
    POWER_SDC="$work/typical.sdc" POWER_SAIF="$work/$name.saif" POWER_SCOPE="${scope//.//}" \
    POWER_RESULT="$work/$name.power" $power_tool "$root/scripts/idle_power.tcl") > "$work/$name.power.log" 2>&1
}
measure busy &
busy_job=$!
measure idle &
idle_job=$!
wait $busy_job
wait $idle_job

value() {
  awk -v name="$2" '$1 == name { print $2 }' "$work/$1.power"
}
for name in busy idle; do
  [ -s "$work/$name.power" ] || fail "no power figures for the $name window ($work/$name.power.log)"
done

# Judgement
failures=0
printf '%-6s %10s %10s %10s %10s %9s %9s %11s\n' window internal switching leakage cells_mw clock_mw macro_mw annotated
for name in busy idle; do
  annotated=$(value $name pins_annotated)
  unannotated=$(value $name pins_unannotated)
  pct=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.1f", (a + u > 0 ? 100 * a / (a + u) : 0) }')
  printf '%-6s %10s %10s %10s %10s %9s %9s %10s%%\n' $name "$(value $name cells_internal_mw)" \
    "$(value $name cells_switching_mw)" "$(value $name cells_leakage_mw)" "$(value $name cells_total_mw)" \
    "$(value $name clock_mw)" "$(value $name macro_mw)" "$pct"
  if awk -v p="$pct" -v m="$min_annotated_pct" 'BEGIN { exit !(p < m) }'; then
    echo "$name window: $pct% of the pins annotated, below $min_annotated_pct%"
    failures=$((failures + 1))
  fi
done

# The activity must cover the window that was asked for, within 1%.
for window in "busy $busy_start $busy_end" "idle $idle_start $idle_end"; do
  read -r name from to <<< "$window"
  covered=$(value $name duration_ns)
  if awk -v c="$covered" -v f="$from" -v t="$to" 'BEGIN { w = t - f; exit !(c < 0.99 * w || c > 1.01 * w) }'; then
    echo "$name window: activity covers $covered ns of $(awk -v f="$from" -v t="$to" 'BEGIN { print t - f }') ns"
    failures=$((failures + 1))
  fi
done

busy_mw=$(value busy cells_total_mw)
idle_mw=$(value idle cells_total_mw)
ratio=$(awk -v i="$idle_mw" -v b="$busy_mw" 'BEGIN { if (b > 0) printf "%.4f", i / b; else print "none" }')
echo "idle $idle_mw mW over busy $busy_mw mW of standard cells: ratio $ratio, limit $limit"
if [ "$ratio" = none ] || awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r > l) }'; then
  echo "idle power ratio above the limit"
  failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
  echo "idle power check of $level passed"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "idle power check of $level failed ($work)"
echo "0 passed, 1 failed"
exit 1

#!/usr/bin/env bash
# Scan shift flush of every chain on a final netlist
#   scripts/scan_shift.sh [--level element_group|calib_engine] [--netlist FILE]
#     [--partition-netlist FILE] [--report FILE] [--partition-report FILE] [--seed N] [--work DIR]
#     [--watch INSTANCE/PIN]   a pin of the top netlist that must stay high through the shift
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=element_group
netlist=""
partition_netlist=""
report=""
partition_report=""
seed=1
work=""
watch=""

# The simulator is reached through its hook in tools/.
simulator=${NETLIST_SIM:-$root/tools/netlist_sim.sh}

usage() {
  sed -n '2,4p' "$0" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --partition-report) partition_report=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --watch) watch=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

case $level in
  element_group) chains=2 ;;
  calib_engine) chains=10 ;;
  *) usage ;;
esac
build=$root/build
netlist=${netlist:-$build/$level/final.v}
report=${report:-$build/$level/reports/final_scan.rpt}
partition_netlist=${partition_netlist:-$build/element_group/final.v}
partition_report=${partition_report:-$build/element_group/reports/final_scan.rpt}
work=${work:-$build/checks/scan_shift/$level}

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
[ -x "$simulator" ] || fail "no simulator hook at $simulator"
grep -q "^module $level" "$netlist" 2>/dev/null || fail "no module $level in $netlist"
if [ $level = calib_engine ]; then
  grep -q "^module element_group" "$partition_netlist" 2>/dev/null \
    || fail "no module element_group in $partition_netlist"
fi

# Chain lengths from the chain trace of the final layout
# A top chain's length adds the flops of the partition chain that it passes
# through. Lockup latches add no shift cycle.
chain_flops() {
  local file=$1 chain=$2
  [ -f "$file" ] || return 1
  awk -v port="scan_in[$chain]" '$1 == "PASS" && $2 == port { print $3, $8 }' "$file"
}

plusargs=()
for chain in $(seq 0 $((chains - 1))); do
  read -r flops partition_chains <<< "$(chain_flops "$report" "$chain")"
  [ -n "${flops:-}" ] || fail "chain $chain has no PASS line in $report"
  length=$flops
  if [ "${partition_chains:-0}" -gt 0 ]; then
    read -r inner _ <<< "$(chain_flops "$partition_report" $((chain % 2)))"
    [ -n "${inner:-}" ] || fail "partition chain $((chain % 2)) has no PASS line in $partition_report"
    length=$((flops + partition_chains * inner))
  fi
  plusargs+=("+length$chain=$length")
  unset flops partition_chains inner
done

# File list
mkdir -p "$work"
work=$(cd "$work" && pwd)
file_list=$work/files.f
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ -n "$watch" ]; then
  [ $level = calib_engine ] || fail "--watch needs the top"
  instance=${watch%/*}
  pin=${watch##*/}
  grep -q -F " \\$instance " "$netlist" || grep -q -F " $instance " "$netlist" || fail "no instance $instance in $netlist"
  printf 'wire watched_pin = u_dut.\\%s .%s;\n' "$instance" "$pin" > "$work/scan_watch.svh"
fi
{
  echo "+define+FUNCTIONAL"
  [ -n "$watch" ] && echo "+define+SCAN_WATCH" && echo "+incdir+$work"
  [ $level = calib_engine ] && echo "+define+SCAN_TOP"
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  realpath "$netlist"
  [ $level = calib_engine ] && realpath "$partition_netlist"
  echo "$root/tb/scan_shift_tb.sv"
} > "$file_list"

# Run
log=$work/run.log
start=$(date +%s)
(cd "$work" && timeout 1800 "$simulator" "$file_list" scan_shift_tb "$seed" "${plusargs[@]}" +seed="$seed") \
  > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

grep '^scan_shift_tb: ' "$log" | sed 's/^scan_shift_tb: //'
if [ $status -eq 0 ] && grep -q '^scan_shift_tb PASS' "$log" \
    && [ "$(grep -c '^scan_shift_tb: chain .*, pass$' "$log")" -eq $chains ] \
    && { [ -z "$watch" ] || grep -q '^scan_shift_tb: watched pin high through' "$log"; }; then
  echo "scan shift of $chains chains of $level passed in $seconds s, seed $seed"
  echo "1 passed, 0 failed"
  exit 0
fi

echo "scan shift of $level failed with status $status after $seconds s ($log)"
grep -i -E 'error|fatal' "$log" | grep -v '^scan_shift_tb' | head -10
echo "0 passed, 1 failed"
exit 1

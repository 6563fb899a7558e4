#!/usr/bin/env bash
# Runs the spare and revision cell checks on good and damaged copies of the
# levels' databases. Every check must pass on the good copy and fail on each
# damaged one with the fault that the damage causes. LAYOUT_TCL gives the
# router's command line, STAGE the database (final unless given).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-build}
stage=${STAGE:-final}
cases=tests/cases/spares
work=${SPARE_CASES_WORK:-$build/checks/spare_cases}
partition=$build/element_group
top=$build/calib_engine
: "${LAYOUT_TCL:?LAYOUT_TCL must give the command line of the router}"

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

for file in "$partition/$stage.odb" "$partition/reports/spares.rpt" "$top/$stage.odb" "$top/reports/spares.rpt" \
  "$partition/element_group.lef" "$partition/element_group_slow.lib"; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: $file is missing"
    echo "spare cases: $passed passed, $((failed + 1)) failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# check NAME SCRIPT_PREFIX LOG ENV... runs one check and leaves its exit
# status in $status and its last line in $verdict.
check() {
  local log=$1 script=$2
  shift 2
  env "$@" $LAYOUT_TCL "$script" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(spare cells|revision cells): (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict ($(tail -1 "$log"))"
}

expect_pass() {
  if [ "$status" = 0 ] && [[ $verdict == *": PASS"* ]]; then
    result 0 "$1" "$verdict"
  else
    result 1 "$1" "$verdict"
  fi
}

# The damaged copy must fail, and its fault list must name the damage.
expect_fault() {
  local name=$1 log=$2 pattern=$3
  if [ "$status" != 0 ] && [[ $verdict == *": FAIL"* ]] && grep -Eq -- "$pattern" "$log"; then
    result 0 "$name" "$(grep -Em1 -- "$pattern" "$log" | sed 's/^ *//')"
  else
    result 1 "$name" "no fault matching '$pattern', $verdict"
  fi
}

# Good copies
for level in element_group calib_engine; do
  check "$work/good_$level.log" scripts/spare_check.tcl $(level_env $level) SPARE_DB=$build/$level/$stage.odb
  expect_pass "spares_good_$level"
done
check "$work/revision_good.log" scripts/revision_check.tcl $(level_env calib_engine) REVISION_DB=$top/$stage.odb
expect_pass revision_good
routed=0
grep -q '(routed)$' "$work/revision_good.log" && routed=1

# Damaged partition databases
group=spare_control_01
spare_case() {
  local mode=$1 pattern=$2 groups=${3:-$partition/reports/spares.rpt}
  env $(level_env element_group) SPARE_DAMAGE=$mode SPARE_DAMAGE_IN=$partition/$stage.odb \
    SPARE_DAMAGE_OUT=$work/spares_$mode.odb SPARE_DAMAGE_GROUPS_IN=$partition/reports/spares.rpt \
    SPARE_DAMAGE_GROUPS_OUT=$work/$mode.rpt $LAYOUT_TCL $cases/damage_spares.tcl > "$work/spares_$mode.make.log" 2>&1
  if [ ! -r "$work/spares_$mode.odb" ]; then
    result 1 "spares_$mode" "no damaged copy ($(tail -1 "$work/spares_$mode.make.log"))"
    return
  fi
  check "$work/spares_$mode.log" scripts/spare_check.tcl $(level_env element_group) SPARE_DB=$work/spares_$mode.odb \
    SPARE_GROUPS=$groups
  expect_fault "spares_$mode" "$work/spares_$mode.log" "$pattern"
  rm -f "$work/spares_$mode.odb"
}
spare_case untied "${group}_nand2_1_1/A is not tied by a spare tie cell"
spare_case shared_tie "tie net ${group}_tie_0_out loads .*, which is not a spare cell"
spare_case overloaded_tie "tie net ${group}_tie_0_out has 1[0-9] loads, over 8"
spare_case unclocked "${group}_sdfrbpq_1_0/CLK does not see clk_sample"
spare_case inverted_enable "${group}_sdfrbpq_1_0/SCE is not driven by scan_en at true polarity"
spare_case loaded_output "${group}_xor2_1_0/X drives 1 pins or ports"
spare_case resized "${group}_nand2_1_0 is sg13g2_nand2_2, not sg13g2_nand2_1"
spare_case removed "spare_core_[0-9]+_mux2_1_0 is missing"
spare_case moved "${group}_buf_8_0 is at .* off its row"
spare_case touchable "${group}_a21oi_1_0 is not dont_touch"
spare_case far_from_control "usable spare gates within 200.0 um of the control units, under 70" "$work/far_from_control.rpt"

# Damaged group lists
unlisted=$(grep -om1 '^spare_core_[0-9]*' "$partition/reports/spares.rpt")
grep -v "^$unlisted " "$partition/reports/spares.rpt" > "$work/unlisted.rpt"
check "$work/spares_unlisted.log" scripts/spare_check.tcl $(level_env element_group) \
  SPARE_DB=$partition/$stage.odb SPARE_GROUPS=$work/unlisted.rpt
expect_fault spares_unlisted "$work/spares_unlisted.log" "${unlisted:-spare_core}_tie_0 is not a cell of any group"

{ cat "$partition/reports/spares.rpt"; echo "spare_core_99 core"; } > "$work/unparsed.rpt"
check "$work/spares_unparsed.log" scripts/spare_check.tcl $(level_env element_group) \
  SPARE_DB=$partition/$stage.odb SPARE_GROUPS=$work/unparsed.rpt
expect_fault spares_unparsed "$work/spares_unparsed.log" "cannot parse line [0-9]+ of"

check "$work/spares_no_list.log" scripts/spare_check.tcl $(level_env element_group) \
  SPARE_DB=$partition/$stage.odb SPARE_GROUPS=$work/absent.rpt
expect_fault spares_no_list "$work/spares_no_list.log" "cannot read .*absent.rpt"

# Damaged top databases
revision_case() {
  local mode=$1 pattern=$2
  env $(level_env calib_engine) REVISION_DAMAGE=$mode REVISION_DAMAGE_IN=$top/$stage.odb \
    REVISION_DAMAGE_OUT=$work/revision_$mode.odb $LAYOUT_TCL $cases/damage_revision.tcl > "$work/revision_$mode.make.log" 2>&1
  if [ ! -r "$work/revision_$mode.odb" ]; then
    result 1 "revision_$mode" "no damaged copy ($(tail -1 "$work/revision_$mode.make.log"))"
    return
  fi
  check "$work/revision_$mode.log" scripts/revision_check.tcl $(level_env calib_engine) REVISION_DB=$work/revision_$mode.odb
  expect_fault "revision_$mode" "$work/revision_$mode.log" "$pattern"
  rm -f "$work/revision_$mode.odb"
}
revision=$(grep -oE "REVISION = 8.h[0-9A-Fa-f]{2};" rtl/control_registers.sv | cut -c15-16)
flipped=$(printf %02X $((0x${revision:-0} ^ 2)))
revision_case flipped "the cells give 8'h$flipped, the RTL's REVISION is 8'h${revision^^}"
revision_case idle_loaded "bit 1 has both twins driving loads"
revision_case reset_joined "bit 1 reaches .*/RESET_B, a reset pin"
revision_case second_driver "bit 1 net .* has 2 drivers"
revision_case apart "bit 1 twins are [0-9.]+ um apart"
revision_case unread "bit 1 has neither twin driving loads"
if [ $routed = 1 ]; then
  revision_case unrouted "bit 1 net .* has no wires in a routed database"
else
  echo "SKIP revision_unrouted: $top/$stage.odb is not routed"
fi

sed 's/REVISION = 8.h[0-9A-Fa-f]*;/REVISION = 8;/' rtl/control_registers.sv > "$work/control_registers.sv"
check "$work/revision_no_value.log" scripts/revision_check.tcl $(level_env calib_engine) \
  REVISION_DB=$top/$stage.odb REVISION_RTL=$work/control_registers.sv
expect_fault revision_no_value "$work/revision_no_value.log" "no 8-bit REVISION in"

echo "spare cases: $passed passed, $failed failed"
[ $failed = 0 ]

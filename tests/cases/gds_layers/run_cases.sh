#!/usr/bin/env bash
# Runs the GDS layer comparison on tiny layouts with known changes, and on
# inputs that it must refuse.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-build}
python=${PYTHON:-python3}
cases=tests/cases/gds_layers
work=${GDS_CASES_WORK:-$build/checks/gds_layer_cases}
compare="$python scripts/gds_layers.py"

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

rm -rf "$work"
mkdir -p "$work"
if ! $python $cases/make_layouts.py "$work" > "$work/make_layouts.log" 2>&1; then
  echo "FAIL inputs: no layouts ($(tail -1 "$work/make_layouts.log"))"
  echo "gds layer cases: $passed passed, $((failed + 1)) failed"
  exit 1
fi

# Layers that differ, as NAME=COUNT in file order, from the JSON
changed() {
  $python -c 'import json, sys
result = json.load(open(sys.argv[1]))
print(" ".join(row["name"] + "=" + str(row["differing"]) for row in result["layers"] if row["differing"]))' "$1"
}

# expect_changes NAME FILE "LAYER=COUNT ..." [OPTIONS] compares first.gds with FILE
expect_changes() {
  local name=$1 file=$2 expected=$3
  shift 3
  if ! $compare "$work/first.gds" "$work/$file" --json "$work/$name.json" "$@" > "$work/$name.log" 2>&1; then
    result 1 "$name" "exit status $?, $(tail -1 "$work/$name.log")"
    return
  fi
  local found
  if ! found=$(changed "$work/$name.json" 2>&1); then
    result 1 "$name" "cannot read $work/$name.json"
    return
  fi
  if [ "$found" = "$expected" ]; then
    result 0 "$name" "${found:-no layer differs}"
  else
    result 1 "$name" "expected '${expected:-no layer}', found '${found:-no layer}'"
  fi
}

# expect_refusal NAME PATTERN ARGUMENTS... must exit non-zero with PATTERN in its message
expect_refusal() {
  local name=$1 pattern=$2
  shift 2
  $compare "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status != 0 ] && grep -Eq -- "$pattern" "$work/$name.log"; then
    result 0 "$name" "$(grep -Em1 -- "$pattern" "$work/$name.log")"
  else
    result 1 "$name" "exit status $status, no message matching '$pattern'"
  fi
}

# Known changes, cell by cell and flat
expect_changes identical first.gds ""
expect_changes moved_shape moved_shape.gds "Metal2.drawing=2"
expect_changes moved_via moved_via.gds "Metal1.drawing=2 Metal2.drawing=2 Via1.drawing=2"
expect_changes changed_cell changed_cell.gds "Metal1.drawing=6"
expect_changes moved_shape_flat moved_shape.gds "Metal2.drawing=2" --flat
expect_changes moved_via_flat moved_via.gds "Metal1.drawing=2 Metal2.drawing=2 Via1.drawing=2" --flat
expect_changes changed_cell_flat changed_cell.gds "Metal1.drawing=6" --flat

# The moved wire loses 0.08 um2 under the two vias' Metal2 pads
area=$($python -c 'import json, sys
print(next(row["xor_um2"] for row in json.load(open(sys.argv[1]))["layers"] if row["name"] == "Metal2.drawing"))' \
  "$work/moved_shape.json" 2>/dev/null)
if [ "$area" = "2.32" ]; then
  result 0 moved_shape_xor "Metal2.drawing XOR $area um2"
else
  result 1 moved_shape_xor "Metal2.drawing XOR '${area:-none}' um2, expected 2.32"
fi

# Inputs it must refuse
expect_refusal missing_file "cannot read .*absent.gds" "$work/first.gds" "$work/absent.gds"
echo "not a layout" > "$work/text.gds"
expect_refusal unreadable_file "cannot read .*text.gds" "$work/text.gds" "$work/first.gds"
expect_refusal wrong_top "has no cell calib_engine" "$work/first.gds" "$work/moved_shape.gds" --top calib_engine
expect_refusal unnamed_layer "no name in the kit's layer list for 1000/0" "$work/first.gds" "$work/unnamed_layer.gds"

echo "gds layer cases: $passed passed, $failed failed"
[ $failed = 0 ]

#!/usr/bin/env bash
# The drop-in comparison against damaged copies of a block's abstract: each
# damaged copy must fail and an unchanged copy must pass.
#   tests/cases/drop_in/run_cases.sh LEF
set -u

lef=${1:?usage: run_cases.sh LEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
unmet=0

expect() {
  local name=$1 wanted=$2 copy=$3
  python3 scripts/lef_compare.py "$lef" "$copy" > "$work/$name.log" 2>&1
  local status=$?
  local got=pass
  [ $status -eq 0 ] || got=fail
  if [ "$got" = "$wanted" ]; then
    echo "met   $name ($wanted): $(tail -1 "$work/$name.log")"
  else
    echo "UNMET $name: wanted $wanted, got $got: $(tail -1 "$work/$name.log")"
    unmet=$((unmet + 1))
  fi
}

# Unchanged
cp "$lef" "$work/same.lef"
expect unchanged pass "$work/same.lef"

# One pin shape moved by a track: the first RECT after the first signal pin
awk 'done == 0 && /^ *RECT/ && seen { $2 = $2 + 0.42; $4 = $4 + 0.42; done = 1 } /^ *PIN / { seen = 1 } { print }' \
  "$lef" > "$work/moved.lef"
expect pin-moved fail "$work/moved.lef"

# First two pins in swapped order
python3 - "$lef" "$work/swapped.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pins = list(re.finditer(r"  PIN (\S+)\n.*?\n  END \1\n", text, re.S))
a, b = pins[0], pins[1]
swapped = text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():]
open(sys.argv[2], "w").write(swapped)
PY
expect pin-order fail "$work/swapped.lef"

# Outline one site wider
sed -E '0,/^ *SIZE/ s/^( *SIZE )([0-9.]+)/echo "\1$(echo "\2 + 0.48" | bc)"/e' "$lef" > "$work/wider.lef"
expect outline fail "$work/wider.lef"

# No file
expect missing fail "$work/absent.lef"

echo "drop-in cases: $((5 - unmet)) met, $unmet unmet"
[ $unmet -eq 0 ]

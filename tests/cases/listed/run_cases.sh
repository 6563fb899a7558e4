#!/usr/bin/env bash
# Runs scripts/listed.sh on stand-in checks against the scratch pending file beside this script.
#   tests/cases/listed/run_cases.sh [--work DIR]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/listed
work=
if [ "${1:-}" = --work ]; then
  work=$2
fi
if [ -z "$work" ]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work"

if [ ! -f scripts/listed.sh ]; then
  echo "FAIL: scripts/listed.sh is missing"
  exit 1
fi

stand_in="bash $cases_dir/stand_in.sh"
nested="env MAKEFLAGS= make -s --no-print-directory -f $cases_dir/stand_in.mk"

# case, outcome (pass, miss or fail), then the arguments of scripts/listed.sh
cases=(
  "passes-outright pass trunks-stand-in $stand_in trunks-pass"
  "trunk-miss miss trunks-stand-in $stand_in trunks-miss"
  "trunk-miss-logged miss --log $work/logs/clock_trunks.log trunks-stand-in $stand_in trunks-miss"
  "proof-undecided miss proof-stand-in $stand_in proof-undecided"
  "unlisted-through-make pass unlisted-stand-in $nested passing"
  "no-rule fail proof-stand-in $nested no-such-check"
  "proof-through-make fail proof-stand-in $nested proof"
  "trunks-through-make fail trunks-stand-in $nested trunks"
  "other-status fail trunks-stand-in $stand_in trunks-other-status"
  "no-verdict fail trunks-stand-in $stand_in trunks-no-verdict"
  "crash-after-verdict fail trunks-stand-in $stand_in trunks-crash"
  "short-budget fail proof-stand-in $stand_in proof-short-budget"
  "refused-proof fail proof-stand-in $stand_in proof-refused"
  "missing-command fail proof-stand-in $cases_dir/no_such_check"
  "row-without-status fail bare-stand-in $stand_in trunks-miss"
  "unlisted-miss fail unlisted-stand-in $stand_in trunks-miss"
)

met=0
unmet=0
for entry in "${cases[@]}"; do
  read -r name outcome arguments <<< "$entry"
  read -r -a arguments <<< "$arguments"
  key=${arguments[0]}
  if [ "$key" = --log ]; then
    key=${arguments[2]}
  fi
  output=$(PENDING=$cases_dir/pending bash scripts/listed.sh "${arguments[@]}" 2>&1)
  status=$?
  verdict=$(printf '%s\n' "$output" | tail -1)

  # Outcome
  # A miss and a failure must also say so, so that a script that could not
  # start does not meet a failing case.
  case $outcome in
    pass) [ $status -eq 0 ] && ! grep -q "^listed miss: $key " <<< "$output" ;;
    miss) [ $status -eq 0 ] && grep -q "^listed miss: $key " <<< "$output" ;;
    fail) [ $status -eq 1 ] && grep -q "^FAIL: $key " <<< "$output" ;;
    *) false ;;
  esac
  if [ $? -eq 0 ]; then
    met=$((met + 1))
    echo "met   $name ($outcome): $verdict"
  else
    unmet=$((unmet + 1))
    echo "UNMET $name (expected $outcome, exit $status): $verdict"
  fi
done

if [ ! -s "$work/logs/clock_trunks.log" ]; then
  unmet=$((unmet + 1))
  echo "UNMET trunk-miss-logged: no log at $work/logs/clock_trunks.log"
fi

echo "listed cases: $met met, $unmet unmet"
[ $unmet -eq 0 ]

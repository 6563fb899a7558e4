#!/usr/bin/env bash
# Applies each RTL fault of tests/cases/bad_rtl_cases.txt (or of TABLE) to a scratch copy and runs the bench
# runs listed with it; every listed run must fail. Exits 1 if a fault goes uncaught or a patch
# does not apply.
#   scripts/bad_rtl_cases.sh [PATCH ...]
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
table=${TABLE:-tests/cases/bad_rtl_cases.txt}
work=${BUILD:-build}/bad_rtl
mkdir -p "$work"
work=$(cd "$work" && pwd)

status=0
checked=0
while read -r patch runs; do
  case "$patch" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$patch"; then
    continue
  fi
  name=${patch%.patch}
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb scripts tools tests designs "$copy/"
  if ! (cd "$copy" && patch -p1 -s < "$root/tests/cases/$patch") > "$work/$name.apply.log" 2>&1; then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi
  for run in $runs; do
    checked=$((checked + 1))
    if (cd "$copy" && bash scripts/run_bench.sh --jobs 1 "$run") > "$work/$name.$run.log" 2>&1; then
      echo "FAIL $name: $run passes on the faulty RTL"
      status=1
    else
      first=$(grep -m1 'BENCH FAIL:' "$work/$name.$run.log" | sed 's/^ *BENCH FAIL: //' | cut -c1-150)
      echo "caught $name by $run: $first"
    fi
  done
done < "$table"

if [ "$checked" -eq 0 ]; then
  echo "FAIL no fault was run"
  exit 1
fi
exit $status

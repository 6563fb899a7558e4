#!/usr/bin/env bash
# Applies each RTL fault of tests/cases/bad_rtl_cases.txt to a scratch copy and runs the bench runs
# listed with it; every listed run must fail, and with the line's text where it gives one. Exits 1 if
# a fault goes uncaught, a patch does not apply or the bench does not build.
#   scripts/bad_rtl_cases.sh [--table FILE] [--work DIR] [--jobs N] [PATCH ...]
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
table=${TABLE:-tests/cases/bad_rtl_cases.txt}
work=${BUILD:-build}/bad_rtl
jobs=4
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --table) table="$2"; shift ;;
    --work) work="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    -h|--help) sed -n '2,5p' "$0"; exit 0 ;;
    *) selected+=("$1") ;;
  esac
  shift
done
[ -f "$table" ] || { echo "FAIL no case table at $table"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Table lines, as patch, runs and the text that each run's failure must hold. A patch may stand on
# several lines, with a text for each run.
patches=()
lines=()
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  patch=${line%% *}
  if [ ${#selected[@]} -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$patch"; then
    continue
  fi
  lines+=("$line")
  printf '%s\n' "${patches[@]}" | grep -qx "$patch" || patches+=("$patch")
done < "$table"

status=0
checked=0
for patch in "${patches[@]}"; do
  name=${patch%.patch}
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -p1 -s -d "$copy" < "$root/tests/cases/$patch" > "$copy/apply.log" 2>&1; then
    echo "FAIL $name: the patch does not apply ($copy/apply.log)"
    status=1
    continue
  fi

  # one bench build for all runs of the patch
  runs=()
  for line in "${lines[@]}"; do
    [ "${line%% *}" = "$patch" ] || continue
    fields=${line%%|*}
    for run in ${fields#* }; do
      printf '%s\n' "${runs[@]}" | grep -qx "$run" || runs+=("$run")
    done
  done
  bash scripts/run_bench.sh --jobs "$jobs" --rtl "$copy/rtl" --work "$copy/tb" "${runs[@]}" > "$copy/bench.log" 2>&1
  rm -rf "$copy/tb/verilator"

  for line in "${lines[@]}"; do
    [ "${line%% *}" = "$patch" ] || continue
    fields=${line%%|*}
    wanted=""
    if [ "$fields" != "$line" ]; then
      wanted=$(echo "${line#*|}" | sed 's/^ *//; s/ *$//')
    fi
    for run in ${fields#* }; do
      checked=$((checked + 1))
      log=$copy/tb/verilator_$run.log
      verdict=$(awk -v run="$run" '$1 == "verilator" && $2 == run { print $3 }' "$copy/bench.log")
      if [ -z "$verdict" ]; then
        echo "FAIL $name: $run did not run ($copy/bench.log)"
        status=1
      elif [ "$verdict" = pass ]; then
        echo "FAIL $name: $run passes on the faulty RTL"
        status=1
      elif [ -n "$wanted" ] && ! grep 'BENCH FAIL' "$log" | grep -qF -- "$wanted"; then
        echo "FAIL $name: $run fails, but not with '$wanted' ($log)"
        grep -m 3 'BENCH FAIL' "$log" | sed 's/^/    /'
        status=1
      else
        first=$(grep -m1 'BENCH FAIL:' "$log" | sed 's/^ *BENCH FAIL: //' | cut -c1-150)
        echo "caught $name by $run: $first"
      fi
    done
  done
done

if [ "$checked" -eq 0 ]; then
  echo "FAIL no fault was run"
  exit 1
fi
exit $status

#!/usr/bin/env bash
# Runs the revision 3 bench of a patched copy on its own RTL, where every listed run must pass, and
# on the release RTL and faulty variants of the revision 3 RTL, where every listed run must fail
# with the text that its line gives.
#   tests/cases/revision3/run_cases.sh --copy DIR [--work DIR] [--jobs N] [--table FILE] [CASE ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
copy=
work=
jobs=4
table=$here/cases.txt
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --copy) copy="$2"; shift ;;
    --work) work="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    --table) table="$2"; shift ;;
    -h|--help) sed -n '2,5p' "$0"; exit 0 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

if [ -z "$copy" ] || [ ! -f "$copy/scripts/run_bench.sh" ]; then
  echo "no patched copy at '$copy'"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -f "$table" ]; then
  echo "no case table at '$table'"
  echo "0 passed, 1 failed"
  exit 1
fi
copy=$(cd "$copy" && pwd)
work=${work:-$copy/../cases}
mkdir -p "$work"
work=$(cd "$work" && pwd)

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

# One bench build for each case, with all of its runs
names=$(awk '!/^#/ && NF { print $1 }' "$table" | awk '!seen[$0]++')
for name in $names; do
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  scratch=$work/$name
  rm -rf "$scratch"
  mkdir -p "$scratch"

  # the patched copy as it is, the release RTL, or the patched copy with the case's fault
  case "$name" in
    revision3) rtl=$copy/rtl ;;
    release) rtl=$root/rtl ;;
    *)
      cp -r "$copy/rtl" "$scratch/rtl"
      if ! patch -s -p1 -d "$scratch" < "$here/$name.patch" > "$scratch/patch.log" 2>&1; then
        result 1 "$name" "the patch does not apply ($scratch/patch.log)"
        continue
      fi
      rtl=$scratch/rtl
      ;;
  esac

  runs=$(awk -v name="$name" '!/^#/ && $1 == name { print $2 }' "$table" | awk '!seen[$0]++')
  start=$(date +%s)
  # shellcheck disable=SC2086
  bash "$copy/scripts/run_bench.sh" --jobs "$jobs" --rtl "$rtl" --work "$scratch/tb" $runs > "$scratch/bench.log" 2>&1
  echo "$name: bench built and run in $(( $(date +%s) - start )) s"

  while read -r entry run wanted; do
    case "$entry" in ''|'#'*) continue ;; esac
    [ "$entry" = "$name" ] || continue
    log=$scratch/tb/verilator_$run.log
    verdict=$(awk -v run="$run" '$1 == "verilator" && $2 == run { print $3 }' "$scratch/bench.log")
    if [ -z "$verdict" ]; then
      result 1 "$name" "$run did not run ($scratch/bench.log)"
    elif [ "$name" = revision3 ]; then
      if [ "$verdict" = pass ]; then
        result 0 "$name" "$run passes"
      else
        result 1 "$name" "$run fails on the revision 3 RTL ($log)"
        grep -m 3 'BENCH FAIL' "$log" | sed 's/^/    /'
      fi
    elif [ "$verdict" = pass ]; then
      result 1 "$name" "$run passes"
    elif ! grep 'BENCH FAIL' "$log" | grep -qF -- "$wanted"; then
      result 1 "$name" "$run fails, but not with '$wanted' ($log)"
      grep -m 3 'BENCH FAIL' "$log" | sed 's/^/    /'
    else
      result 0 "$name" "$run fails with '$wanted'"
    fi
  done < "$table"
  rm -rf "$scratch/tb/verilator"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

#!/usr/bin/env bash
# Run a check; a failure passes only as the miss that signoff/pending lists for its key.
#   scripts/listed.sh [--log FILE] KEY COMMAND [ARGUMENT ...]
set -u

log=
if [ "${1:-}" = --log ]; then
  log=${2:?--log needs a file}
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: scripts/listed.sh [--log FILE] KEY COMMAND [ARGUMENT ...]" >&2
  exit 1
fi
key=$1
shift
pending=${PENDING:-signoff/pending}

# Check
if [ -n "$log" ]; then
  mkdir -p "$(dirname "$log")"
  output=$log
  "$@" > "$output" 2>&1
  status=$?
  tail -1 "$output"
else
  output=$(mktemp)
  trap 'rm -f "$output"' EXIT
  "$@" 2>&1 | tee "$output"
  status=${PIPESTATUS[0]}
fi

rows=
if [ -f "$pending" ]; then
  rows=$(awk -v key="$key" '$1 == key' "$pending")
fi

if [ "$status" -eq 0 ]; then
  if [ -n "$rows" ]; then
    echo "note: $key passes but is still listed in $pending"
  fi
  exit 0
fi

if [ -z "$rows" ]; then
  echo "FAIL: $key (exit $status) is not listed in $pending"
  exit 1
fi

# Listed miss
# The row's last sentence names the exit status and verdict of the miss, and
# only that pair passes. Anything else, a check that could not run among
# them, fails.
if [ "$(printf '%s\n' "$rows" | wc -l)" -ne 1 ]; then
  echo "FAIL: $key (exit $status) has more than one row in $pending"
  exit 1
fi
sentence='Listed with exit status ([0-9]+) and the verdict ([A-Za-z0-9 ]+)\.$'
if ! [[ $rows =~ $sentence ]]; then
  echo "FAIL: $key (exit $status) is listed in $pending without the exit status and verdict of its miss"
  exit 1
fi
listed_status=${BASH_REMATCH[1]}
verdict=${BASH_REMATCH[2]}

# A nested make exits 2 whatever failed in it, a missing rule included, so it
# cannot stand for the check's own status.
program=$1
for word in "$@"; do
  program=$word
  [ "$word" = env ] || [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*= ]] || break
done
case $(basename "$program") in
  make | gmake)
    echo "FAIL: $key (exit $status) ran through make, which hides the check's own exit status"
    exit 1
    ;;
esac

if [ "$status" -ne "$listed_status" ]; then
  echo "FAIL: $key exits $status, but $pending lists it with exit status $listed_status"
  exit 1
fi
if ! grep -Eq "^[a-z][a-z ]*: $verdict(,|\$)" "$output"; then
  echo "FAIL: $key exits $status without the verdict $verdict that $pending lists"
  exit 1
fi

echo "listed miss: $key (exit $status, $verdict), see $pending"
exit 0

#!/usr/bin/env bash
# Run a check; a failure passes only when signoff/pending lists its key.
#   scripts/listed.sh KEY COMMAND [ARGUMENT ...]
set -u

key=$1
shift
pending=${PENDING:-signoff/pending}

"$@"
status=$?

listed=0
if [ -f "$pending" ] && grep -qE "^$key([[:space:]]|$)" "$pending"; then
  listed=1
fi

if [ $status -eq 0 ]; then
  if [ $listed -eq 1 ]; then
    echo "note: $key passes but is still listed in $pending"
  fi
  exit 0
fi

if [ $listed -eq 1 ]; then
  echo "listed miss: $key (exit $status), see $pending"
  exit 0
fi

echo "FAIL: $key (exit $status) is not listed in $pending"
exit 1

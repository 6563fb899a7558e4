#!/usr/bin/env bash
# Route gate on hand-written figures reports: each must end with its listed status and line
set -uo pipefail

cd "$(dirname "$0")"
gate=../../../scripts/route_gate.py
pending=$(mktemp)
trap 'rm -f "$pending"' EXIT
failed=0
count=0

while read -r report status text; do
  [ -z "$report" ] || [ "${report:0:1}" = "#" ] && continue
  count=$((count + 1))
  output=$(python3 "$gate" calib_engine --figures "$report" --pending "$pending" 2>&1)
  got=$?
  if [ "$got" -eq "$status" ] && grep -qF -- "$text" <<< "$output"; then
    echo "pass  $report (exit $got)"
  else
    echo "FAIL  $report: exit $got, expected $status with '$text'"
    sed 's/^/      /' <<< "$output"
    failed=$((failed + 1))
  fi
done < cases.txt

[ "$count" -gt 0 ] || { echo "route gate cases: FAIL, no cases read"; exit 1; }
echo "route gate cases: $((count - failed)) of $count as expected"
[ "$failed" -eq 0 ]

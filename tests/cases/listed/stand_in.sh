#!/usr/bin/env bash
# Stand-in checks for the listed cases: stand_in.sh CASE

case ${1:-} in
  trunks-pass)
    echo "clock trunks: PASS, 4 trunk nets of 9 clock nets, 0 violations"
    ;;
  trunks-miss)
    echo "clock trunks: FAIL, 4 trunk nets of 9 clock nets, 1 violations"
    exit 1
    ;;
  trunks-other-status)
    echo "clock trunks: FAIL, 4 trunk nets of 9 clock nets, 1 violations"
    exit 3
    ;;
  trunks-no-verdict)
    echo "cannot open the routed database"
    exit 1
    ;;
  trunks-crash)
    echo "clock trunks: FAIL, 4 trunk nets of 9 clock nets, 1 violations"
    kill -SEGV $$
    ;;
  proof-undecided)
    echo "equivalence: INCONCLUSIVE at a budget of 1200 s, stand_in exit 2"
    exit 2
    ;;
  proof-short-budget)
    echo "equivalence: INCONCLUSIVE at a budget of 60 s, stand_in exit 2"
    exit 2
    ;;
  proof-refused)
    echo "equivalence: REFUSED, stand_in exit 2"
    exit 2
    ;;
  *)
    echo "stand_in.sh: no case '${1:-}'" >&2
    exit 64
    ;;
esac

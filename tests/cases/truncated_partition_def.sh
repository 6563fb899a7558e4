#!/usr/bin/env bash
# Cuts a scratch copy of the partition's final DEF off in the middle of its
# components, as a write that stopped early would leave it.
# usage: truncated_partition_def.sh FINAL.def OUT.def
set -eu
[ $# -eq 2 ] || { echo "usage: $0 FINAL.def OUT.def" >&2; exit 2; }
awk '
  /^COMPONENTS / { inside = 1; declared = $2 }
  inside && /^ *- / { seen++ }
  { print }
  inside && seen >= declared / 2 { exit }
  END { printf "%d of %d components kept\n", seen, declared > "/dev/stderr" }
' "$1" > "$2"

#!/usr/bin/env bash
# Bench run in Poppy: tools/bench_sim.sh FILELIST SEED THREADS PLUSARGS...
set -u
files=$1
seed=$2
threads=$3
shift 3
exec poppy sim -f "$files" --top calib_engine_tb --seed "$seed" --build-threads "$threads" "$@"

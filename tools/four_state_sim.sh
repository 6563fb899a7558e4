#!/usr/bin/env bash
# Four-state simulation hook: four_state_sim.sh rtl|netlist FILE_LIST TOP SEED
set -u

mode=$1
file_list=$2
top=$3
seed=$4

options=(sim -f "$file_list" --top "$top" --seed "$seed" --threads 4 --build-threads 4)

# A netlist runs from X on the kit's cell models, with their timing checks off.
if [ "$mode" = netlist ]; then
  options+=(-nospecify)
fi

exec "${POPPY:-poppy}" "${options[@]}"

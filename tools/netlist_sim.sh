#!/bin/sh
set -u
if [ $# -lt 3 ]; then
    echo "usage: tools/netlist_sim.sh LOG TOP FILE ... [OPTION ...]"
    exit 2
fi
log=$1
top=$2
shift 2
mkdir -p "$(dirname "$log")"
threads=${SIM_THREADS:-4}

# Cell models run without their specify blocks, so every cell is zero-delay
# apart from the delays that the bench writes into its copy of the models.
exec poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify \
    --top "$top" "$@" > "$log" 2>&1

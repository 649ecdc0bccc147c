#!/bin/bash
# One scan shift run of a laid-out netlist
# scan_sim.sh FOLDER FILE_LIST BENCH_TOP
# Writes FOLDER/sim.log and exits with the simulator's status.
set -uo pipefail

folder=$1
files=$2
bench_top=$3
threads=${SIM_THREADS:-2}

# The netlists and the memory models carry no timescale; the cells' models set 1ns/10ps.
# Timing checks and path delays are off, so only the delays in the generated cell file act.
poppy sim -f $files --top $bench_top +incdir+$folder --seed 1 -nospecify \
    --timescale 1ns/10ps --threads $threads --build-threads $threads \
    > $folder/sim.log 2>&1

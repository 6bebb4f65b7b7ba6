#!/usr/bin/env bash
# Simulator command line for tb/run.sh
files=$1
top=$2
seed=$3
shift 3

# Compile and run in one step
# The thread count is pinned, 4 unless SIMULATOR_THREADS gives another, so
# that runs beside other jobs repeat.
threads=${SIMULATOR_THREADS:-4}
# shellcheck disable=SC2086
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" \
  --build-threads "$threads" ${SIMULATOR_OPTIONS:-} "$@"

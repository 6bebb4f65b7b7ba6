#!/usr/bin/env bash
# Simulator command line for tb/run.sh
files=$1
top=$2
seed=$3
shift 3

# Compile and run in one step
# shellcheck disable=SC2086
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" ${SIMULATOR_OPTIONS:-} "$@"

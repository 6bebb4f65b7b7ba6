#!/usr/bin/env bash
# Testbench runs of cce_slice
set -u
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = verilator ] || [ "${1:-}" = simulator ]; then
  simulator=$1
  shift
fi

# Run names and their plusargs
runs=(
  "workload=+test=workload"
  "backpressure=+test=backpressure +seed=1"
  "glyph=+test=glyph"
  "bars=+test=bars"
  "lap=+test=lap"
  "palette=+test=palette"
  "scan_shift=+test=scan_shift +seed=8"
  "axil=+test=axil +seed=2"
  "reset_core=+test=reset_core +seed=3"
  "reset_axil=+test=reset_axil +seed=4"
  "reset_both=+test=reset_both +seed=5"
  "latency=+test=latency"
  "reset_port=+test=reset_port +seed=7"
)

# Check the names given
for name in "$@"; do
  if ! printf '%s\n' "${runs[@]}" | grep -q "^$name="; then
    echo "no run named $name"
    exit 1
  fi
done

period="+period_ns=${PERIOD_NS:-0.9376}"
build=${BENCH_BUILD:-build/tb}/$simulator
threads=${THREADS:-4}
mkdir -p "$build"

# Collect the sources
files=$build/files.f
{
  sed 's/#.*//' "${RTL_FILES:-rtl/files.f}" | grep -v '^[[:space:]]*$'
  ls tb/models/*.sv
  echo tb/cce_slice_tb.sv
} > "$files"

# Find the simulator's command, which takes FILE_LIST TOP SEED PLUSARG...
simulate=${SIMULATE:-tools/simulate.sh}
if [ "$simulator" = simulator ] && [ ! -x "$simulate" ]; then
  echo "no simulator command at $simulate"
  exit 1
fi

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "building the bench in $build"
  start=$(date +%s%N)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module cce_slice_tb -Mdir "$build/obj" -j "$threads" -f "$files" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( ($(date +%s%N) - start) / 1000000000 )) s"
fi

# Run each selected run
failed=0
total_ms=0
for entry in "${runs[@]}"; do
  name=${entry%%=*}
  plusargs="${entry#*=} ${PLUSARGS:-}"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  log=$build/$name.log
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/Vcce_slice_tb" $plusargs "$period" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "$simulate" "$files" cce_slice_tb "${seed:-1}" $plusargs "$period" > "$log" 2>&1
  fi
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))

  # Pass only on a clean exit whose last bench line is BENCH PASS
  last=$(grep -v '^- \|^\[.*\] *$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %4d.%01d s  %s\n' "$name" "$verdict" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100)) \
    "$(grep -m 1 'BENCH FAIL\|FIGURE' "$log")"
done
printf 'total %d.%01d s, %d failed\n' $((total_ms / 1000)) $((total_ms % 1000 / 100)) "$failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -u
cd "$(dirname "$0")/.."
rtl_files=${RTL_FILES:-rtl/files.f}
build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

# Collect the sources
{
  sed -e 's://.*::' -e '/^[[:space:]]*$/d' "$rtl_files"
  ls tb/models/*.sv
  echo tb/cce_four_state_tb.sv
} > "$build/files.f"

# Run in four states and judge by the verdict line
echo "four-state: simulating $rtl_files, log in $build/four_state.log"
tools/simulate.sh "$build/files.f" cce_four_state_tb 1 > "$build/four_state.log" 2>&1
status=$?
grep -E "unknown|four-state check" "$build/four_state.log" | head -20
if [ $status -eq 0 ] && grep -q '^FOUR STATE PASS' "$build/four_state.log"; then
  echo "four-state: PASS"
  exit 0
fi
echo "four-state: FAIL (exit $status)"
exit 1

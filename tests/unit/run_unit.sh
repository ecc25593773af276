#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh  Build and run the slice unit testbenches
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_a}
jobs=${UNIT_JOBS:-2}
benches=${*:-tau_transform tau_merge}

common=(
  "$root/rtl/common/tau_pkg.sv"
  "$root/rtl/common/tau_clock_gate.sv"
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
)

status=0

for unit in $benches; do
  bench=${unit}_tb
  work=$build/$unit
  mkdir -p "$work"

  # Build
  if ! verilator --binary --timing -Wno-fatal -j "$jobs" \
      --top-module "$bench" --Mdir "$work" -o "$bench" \
      "${common[@]}" "$root/rtl/slice/$unit.sv" "$root/tests/unit/$bench.sv" \
      > "$work/build.log" 2>&1; then
    echo "FAIL $unit: build failed, see $work/build.log"
    status=1
    continue
  fi

  # Run
  if "$work/$bench" > "$work/run.log" 2>&1; then
    echo "PASS $unit: $(grep -E 'passed, [0-9]+ failed' "$work/run.log" | tail -n 1)"
  else
    echo "FAIL $unit: $(grep -E 'passed, [0-9]+ failed' "$work/run.log" | tail -n 1), see $work/run.log"
    status=1
  fi
done

exit $status

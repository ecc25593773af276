#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_top_smoke.sh  Build and run the top-level smoke testbench
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_top}
jobs=${UNIT_JOBS:-2}
bench=tau_top_smoke_tb
work=$build/$bench
mkdir -p "$work"

# The bench names its includes from the root
cd "$root"

# Sources
sources=("$root/rtl/common/tau_pkg.sv")
for file in "$root"/rtl/common/*.sv "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv \
            "$root"/sim/*.sv "$root"/sim/cells/*.sv; do
  [[ $file == */tau_pkg.sv ]] || sources+=("$file")
done

# Kit cells instantiated in the RTL need a simulation model
for cell in INVx2_ASAP7_75t_R AO22x2_ASAP7_75t_R ICGx1_ASAP7_75t_R; do
  if ! grep -qs "module $cell" "${sources[@]}" ${EXTRA_SOURCES:-}; then
    echo "FAIL top smoke: no simulation model of $cell"
    exit 1
  fi
done

# Build
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -j "$jobs" \
    --top-module "$bench" --Mdir "$work" -o "$bench" \
    "${sources[@]}" ${EXTRA_SOURCES:-} "$root/tests/unit/$bench.sv" \
    > "$work/build.log" 2>&1; then
  echo "FAIL top smoke: build failed, see $work/build.log"
  exit 1
fi

# Run
"$work/$bench" > "$work/run.log" 2>&1
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$work/run.log" | tail -n 1)
if [[ -n $summary && $summary == *" 0 failed" ]]; then
  echo "PASS top smoke: $summary"
else
  echo "FAIL top smoke: ${summary:-no summary}, see $work/run.log"
  exit 1
fi

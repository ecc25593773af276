#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_slice.sh  Build and run the slice smoke testbench
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit_b}/tau_slice
jobs=${UNIT_JOBS:-2}
mkdir -p "$work"

sources=(
  rtl/common/tau_pkg.sv
  rtl/common/tau_clock_gate.sv
  rtl/common/tau_sram.sv
  sim/fakeram_256x64.sv
  sim/cells/ICGx1_ASAP7_75t_R.sv
  rtl/slice/tau_slice_cfg.sv
  rtl/slice/tau_run_buffers.sv
  rtl/slice/tau_mbist_engine.sv
  rtl/slice/tau_xb_port.sv
  rtl/slice/tau_radix.sv
  rtl/slice/tau_transform.sv
  rtl/slice/tau_merge.sv
  rtl/slice/tau_lane_in.sv
  rtl/slice/tau_lane_out.sv
  rtl/slice/tau_slice_ctrl.sv
  rtl/slice/tau_slice.sv
  tests/unit/tau_slice_tb.sv
)

# Build
cd "$root"
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" -O2 \
    --top-module tau_slice_tb --Mdir "$work" -o tau_slice_tb \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  echo "FAIL tau_slice: build failed, see $work/build.log"
  exit 1
fi

# Runs: plain, then a stuck bit in every macro that BIST must find
status=0
for run in plain sram_fault; do
  plusargs=()
  if [ "$run" = sram_fault ]; then
    plusargs=(+sram_fault)
  fi
  "$work/tau_slice_tb" "${plusargs[@]}" > "$work/$run.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$work/$run.log" | tail -n 1)
  if grep -q '^BENCH PASS' "$work/$run.log"; then
    echo "PASS tau_slice $run: $summary"
  else
    echo "FAIL tau_slice $run: ${summary:-no summary}, see $work/$run.log"
    status=1
  fi
done
exit $status

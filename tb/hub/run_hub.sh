#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_hub.sh  Build and run the hub testbench
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HUB_BUILD:-$root/build/hub}
jobs=${HUB_JOBS:-2}
sizes=${*:-8 5}

# The bench names its includes from the root
cd "$root"

sources=(
  "$root/rtl/common/tau_pkg.sv"
  "$root/rtl/common/tau_clock_gate.sv"
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/top/tau_xb_ingress.sv"
  "$root/rtl/top/tau_xb_dest.sv"
  "$root/rtl/top/tau_xbar.sv"
  "$root/rtl/top/tau_skid.sv"
  "$root/rtl/top/tau_reset_sync.sv"
  "$root/rtl/top/tau_lane_fifo.sv"
  "$root/rtl/top/tau_cur_port.sv"
  "$root/rtl/top/tau_map_port.sv"
  "$root/rtl/top/tau_lane_pipe.sv"
  "$root/tb/hub/tau_hub_tb.sv"
)

status=0

for slices in $sizes; do
  work=$build/slices_$slices
  mkdir -p "$work"

  # Build
  if ! verilator --binary --timing --assert --timescale 1ns/10ps -Wno-fatal -j "$jobs" \
      -GSLICES="$slices" --top-module tau_hub_tb --Mdir "$work" -o tau_hub_tb \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "FAIL hub, $slices slices: build failed, see $work/build.log"
    status=1
    continue
  fi

  # Run; a pass needs a clean exit and a summary with no failure
  "$work/tau_hub_tb" > "$work/run.log" 2>&1
  code=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$work/run.log" | tail -n 1)
  if [ "$code" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  echo "$result hub, $slices slices: ${summary:-no summary line}, see $work/run.log"
  grep '^FIGURE' "$work/run.log" | sed "s/^/  /"
done

exit $status

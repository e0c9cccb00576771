#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/verilator}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module csf_lane_path_tb -Mdir "$build" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/csf_sync.sv" \
  "$root/rtl/csf_clock_gate.sv" \
  "$root/rtl/csf_lane_rx.sv" \
  "$root/rtl/csf_elastic_buffer.sv" \
  "$root/rtl/csf_deskew.sv" \
  "$root/tb/unit/csf_lane_path_tb.sv"

for pattern in 0 1; do
  for run in 1 3; do
    "$build/Vcsf_lane_path_tb" +skew_pattern=$pattern +idle_run=$run "$@"
  done
done

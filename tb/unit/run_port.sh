#!/bin/sh
# run_port.sh [+break=1|2|3|4]: csf_port's core path against its model, the
# lane path replaced by a word source; a break corrupts an input on purpose
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/port/verilator}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal \
  --top-module csf_port_tb -Mdir "$build" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/csf_config_pkg.sv" \
  "$root/rtl/csf_sync.sv" \
  "$root/rtl/csf_reset_sync.sv" \
  "$root/rtl/csf_clock_gate.sv" \
  "$root/tb/unit/port_stub/csf_lane_rx.sv" \
  "$root/tb/unit/port_stub/csf_elastic_buffer.sv" \
  "$root/tb/unit/port_stub/csf_deskew.sv" \
  "$root/tb/unit/port_stub/csf_port_regs.sv" \
  "$root/rtl/csf_frame_tracker.sv" \
  "$root/rtl/csf_slot_scan.sv" \
  "$root/rtl/csf_slot_state.sv" \
  "$root/rtl/csf_lane_tag.sv" \
  "$root/rtl/csf_gmp_sweep.sv" \
  "$root/rtl/csf_lo_hunter.sv" \
  "$root/rtl/csf_trib_tracker.sv" \
  "$root/rtl/csf_insert.sv" \
  "$root/rtl/csf_port.sv" \
  "$root/tb/unit/csf_port_tb.sv"

"$build/Vcsf_port_tb" "$@"

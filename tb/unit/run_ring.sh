#!/usr/bin/env bash
# ring node and port register bench, then the sram model check, in verilator
# the file lists written beside the builds serve the four-state simulator too
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RING_BUILD_DIR:-$root/build/unit/ring}
mkdir -p "$out"

cat > "$out/ring.f" <<LIST
$root/tb/unit/ring_tb.sv
$root/rtl/csf_sync.sv
$root/rtl/csf_ring_node.sv
$root/rtl/csf_port_regs.sv
LIST

cat > "$out/sram_model.f" <<LIST
$root/tb/unit/sram_model_tb.sv
$root/tb/models/fakeregfile_128x64.sv
$root/rtl/csf_sram_128x64.sv
LIST

verilator --binary --timing -j 4 --top-module ring_tb -Mdir "$out/ring_obj" -f "$out/ring.f" > "$out/ring_build.log" 2>&1
"$out/ring_obj/Vring_tb"

verilator --binary --timing -j 4 --top-module sram_model_tb -Mdir "$out/sram_model_obj" -f "$out/sram_model.f" > "$out/sram_model_build.log" 2>&1
"$out/sram_model_obj/Vsram_model_tb"

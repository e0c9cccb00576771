#!/usr/bin/env bash
# Engine unit testbench in Verilator, then in the four-state simulator.
# Extra arguments go to both runs as plusargs (for example +bad=near).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ENGINE_BUILD_DIR:-$root/build/engine/unit}
mkdir -p "$out"

files=(
  "$root/tb/unit/engine_tb.sv"
  "$root/tb/models/fakeregfile_128x64.sv"
  "$root/rtl/csf_sram_128x64.sv"
  "$root/rtl/csf_engine_phase.sv"
  "$root/rtl/csf_engine_decide.sv"
  "$root/rtl/csf_engine.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module engine_tb -Mdir "$out/obj" "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 40 "$out/build.log"; exit 1; }
"$out/obj/Vengine_tb" +verilator+rand+reset+2 +verilator+seed+1 "$@" | tee "$out/verilator.log"
grep -q "engine_tb: PASS" "$out/verilator.log"

if [ "${ENGINE_SKIP_FOUR_STATE:-0}" != 1 ]; then
  printf '%s\n' "${files[@]}" > "$out/files.f"
  "$root/tools/simulate.sh" "$out" engine_tb files.f "$@" | tee "$out/four_state.log"
  grep -q "engine_tb: PASS" "$out/four_state.log"
fi

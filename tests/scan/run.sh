#!/usr/bin/env bash
# scan shift check of a stitched netlist: run.sh LEVEL NETLIST
# naknek_csf also reads the stitched csf_port netlist (PARTITION_NETLIST).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: run.sh LEVEL NETLIST}
netlist=$(realpath -e "${2:?usage: run.sh LEVEL NETLIST}")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
out=${SCAN_BUILD_DIR:-$root/build/checks/scan/$level}

# what the level instantiates besides cells
netlists=("$netlist")
models=()
if [ "$level" = naknek_csf ]; then
  netlists+=("$(realpath -e "${PARTITION_NETLIST:-$root/build/csf_port/stitch/csf_port.v}")")
  models+=("$root/tb/models/fakeregfile_128x64.sv")
fi
model_options=()
for model in "${models[@]}"; do
  model_options+=(--model "$model")
done

# chains traced through the netlist, cell models from the slow Liberty
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
python3 "$root/tests/scan/scan_chains.py" "$out" "$platform/lib/NLDM" "${netlists[@]}" --top "$level" \
  "${model_options[@]}" > "$out/trace.log" 2>&1 || { cat "$out/trace.log"; exit 1; }
cat "$out/chains.rpt"

{
  echo "+incdir+$out"
  echo "$out/cells.v"
  printf '%s\n' "${models[@]}" "${netlists[@]}"
  echo "$root/tests/scan/scan_tb.sv"
} > "$out/files.f"

# shift mode from an unknown start
status=0
"$root/tools/simulate.sh" "$out" scan_tb "$out/files.f" > "$out/simulate.log" 2>&1 || status=$?
grep '^scan:' "$out/simulate.log" || true
chains=$(($(wc -l < "$out/chains.rpt") - 1))
if [ $status -ne 0 ] || ! grep -qx "scan: $chains passed, 0 failed" "$out/simulate.log"; then
  grep -v '^scan:' "$out/simulate.log" | tail -20
  echo "scan: $level FAIL (simulator exit $status, see $out/simulate.log)"
  exit 1
fi
echo "scan: $level PASS, $chains chains"

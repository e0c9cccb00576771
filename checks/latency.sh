#!/usr/bin/env bash
# latency.sh OUT [RTL_DIR]: the top's bench in its workload run, with a monitor bound into every port
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: latency.sh OUT [RTL_DIR]}
rtl=$(realpath -e "${2:-$root/rtl}")
limit=$(sed -n 's/^set latency_limit \([0-9]*\)$/\1/p' "$root/checks/targets.tcl")
ports=$(sed -n 's/^set partition_count \([0-9]*\)$/\1/p' "$root/flow/naknek_csf/settings.tcl")
test -n "$limit" && test -n "$ports"

rm -rf "$out"
mkdir -p "$out"
cd "$root"

# the bench's own build, with the monitor added
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/naknek_csf.json"))["files"]))'); do
  files+=("$rtl/$(basename "$file")")
done
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module naknek_csf_tb --prefix Vbench -o bench \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$out/obj" \
  "${files[@]}" tb/models/*.sv tb/csf_bench_pkg.sv tb/naknek_csf_tb.sv checks/csf_latency_monitor.sv \
  > "$out/build.log" 2>&1 \
  && make -s -C "$out/obj" -f Vbench.mk -j "${THREADS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { grep -m 5 "%Error\|error:" "$out/build.log"; echo "latency: the bench does not build"; exit 1; }

status=0
"$out/obj/bench" +test=workload +period_ns=0.9771 > "$out/run.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
  tail -20 "$out/run.log"
  echo "latency: the bench run failed"
  exit 1
fi

# one line a port; a port without a measured read fails
failed=0
lines=$(grep -c '^latency: ' "$out/run.log" || true)
if [ "$lines" -ne $ports ]; then
  echo "latency: $lines ports reported, $ports expected"
  failed=1
fi
while read -r _ scope samples _ _ frames _ best _ worst _ foreign _; do
  port=$(echo "$scope" | sed -n 's/.*\.\(u_port[0-9]*\)\.u_latency_monitor$/\1/p')
  verdict=PASS
  if [ -z "$port" ] || [ "$samples" -eq 0 ] || [ "$foreign" -ne 0 ] || [ "$worst" -gt "$limit" ]; then
    verdict=FAIL
    failed=1
  fi
  echo "check latency/${port:-$scope} $worst <=$limit $verdict"
done < <(grep '^latency: ' "$out/run.log")
grep '^latency: ' "$out/run.log" > "$out/latency.rpt"
exit $failed

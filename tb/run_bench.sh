#!/bin/bash
# Top-level testbench in Verilator: one build, then every run side by side.
# Runs are plusargs strings; with none given, the runs of both levels' sign-off lists below. --extra
# takes the runs of the extra bench in signoff/*.toml, and --long the long bench (naknek_csf_long_tb).
# Usage, from anywhere: tb/run_bench.sh [--extra | --long] ["+test=resets" ...]
# BENCH_BUILD_DIR moves the builds from build/tb.
set -u
cd "$(dirname "$0")/.."

period=0.9771
top=naknek_csf_tb
runs=(
  "+test=workload"
  "+test=workload +port0_only +lead_frames=5 +shared_lane_clock"
  "+test=resets"
  "+test=resets +shared_lane_clock"
  "+test=model +case=slots"
  "+test=slot_order"
  "+test=reset_ends"
  "+test=ring_core"
  "+test=short_multiframes"
  "+test=lo_frames"
  "+test=lane_faults"
  "+test=short_updates"
  "+test=slot_resync"
  "+test=client_psi"
)
if [ "${1:-}" = "--extra" ]; then
  shift
  runs=(
    "+test=ring_core"
    "+test=model +case=slots"
    "+test=short_multiframes"
    "+test=lo_frames"
    "+test=lane_faults"
    "+test=short_updates"
    "+test=tributary_state"
    "+test=slot_actions"
    "+test=slot_resync"
    "+test=client_psi"
    "+test=reset_overlap"
  )
elif [ "${1:-}" = "--long" ]; then
  shift
  top=naknek_csf_long_tb
  runs=("+test=landing")
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=${BENCH_BUILD_DIR:-build/tb}/$top
mkdir -p $build
# the build follows the sign-off bench check: C++ at -O1, four groups
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module $top --prefix Vbench -o bench \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir $build/obj \
  rtl/*.sv tb/models/*.sv tb/csf_bench_pkg.sv tb/$top.sv > $build/build.log 2>&1 &&
  make -s -C $build/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $build/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error\|error:" $build/build.log
  echo "bench does not build, see $build/build.log"
  exit 1
fi

# four runs at a time
failed=0
for ((first = 0; first < ${#runs[@]}; first += 4)); do
  for run in "${runs[@]:first:4}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
    $build/obj/bench $run +period_ns=$period > $build/$name.log 2>&1 &
  done
  wait
done

for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
  log=$build/$name.log
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $log)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $log; then
    failed=1
    verdict="BENCH FAIL"
  fi
  printf "%-28s %-11s %8s s   %s\n" "$run" "$verdict" "${seconds:-?}" "$log"
done
exit $failed

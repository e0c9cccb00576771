#!/bin/bash
# Switchover testbench in Verilator, built with its own shortened frame,
# multiframe and marker period (tests/switchover/csf_config_pkg.sv). Each run takes two to
# three minutes; four go side by side.
# Usage, from anywhere: tests/switchover/run.sh ["+test=near +trials=8" ...]
set -u
cd "$(dirname "$0")/../.."

runs=(
  "+test=deskew"
  "+test=switch +round=0"
  "+test=switch +round=1"
  "+test=switch +round=2"
  "+test=near +trials=4"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=build/tests/switchover
mkdir -p $build
# the build follows the sign-off bench check: C++ at -O1, four groups
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module switchover_tb --prefix Vbench -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir $build/obj \
  tests/switchover/csf_config_pkg.sv $(ls rtl/*.sv | grep -v csf_config_pkg) tb/models/*.sv tb/csf_bench_pkg.sv tests/switchover/switchover_tb.sv > $build/build.log 2>&1 &&
  make -s -C $build/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $build/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error\|error:" $build/build.log
  echo "bench does not build, see $build/build.log"
  exit 1
fi

failed=0
for ((first = 0; first < ${#runs[@]}; first += 4)); do
  for run in "${runs[@]:first:4}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
    $build/obj/bench $run > $build/$name.log 2>&1 &
  done
  wait
done

for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
  log=$build/$name.log
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $log; then
    failed=1
    verdict="BENCH FAIL"
  fi
  printf "%-26s %-11s %s\n" "$run" "$verdict" "$log"
done
exit $failed

#!/bin/bash
# Switchover testbench in Verilator, built with its own shortened frame,
# multiframe and marker period. A run that starts with a word other than a
# plusarg names the build it takes: "whole_sweeps" has a multiframe of three
# engine sweeps (tests/switchover/csf_config_whole_sweeps_pkg.sv), the others
# take tests/switchover/csf_config_pkg.sv. Each run takes under one minute,
# and four go side by side.
# Usage, from anywhere: tests/switchover/run.sh ["+test=near +trials=8" "whole_sweeps +test=entry" ...]
# SWITCHOVER_BUILD_DIR moves the builds from build/tests/switchover.
set -u
cd "$(dirname "$0")/../.."

runs=(
  "+test=deskew"
  "+test=switch +round=0"
  "+test=switch +round=1"
  "+test=switch +round=2"
  "+test=near +trials=4"
  "+test=switch +round=0 +slots_highest_first"
  "whole_sweeps +test=entry"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=${SWITCHOVER_BUILD_DIR:-build/tests/switchover}
mkdir -p $build

config_of() {
  case "$1" in
    +*) echo shortened ;;
    *) echo "${1%% *}" ;;
  esac
}

plusargs_of() {
  case "$1" in
    +*) echo "$1" ;;
    *) echo "${1#* }" ;;
  esac
}

# one build for each configuration that the runs name
configs=$(for run in "${runs[@]}"; do config_of "$run"; done | sort -u)
for config in $configs; do
  case $config in
    shortened) package=tests/switchover/csf_config_pkg.sv ;;
    whole_sweeps) package=tests/switchover/csf_config_whole_sweeps_pkg.sv ;;
    *) echo "unknown build $config"; exit 1 ;;
  esac
  # the build follows the sign-off bench check: C++ at -O1, four groups
  verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module switchover_tb --prefix Vbench -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir $build/$config \
    $package $(ls rtl/*.sv | grep -v csf_config_pkg) tb/models/*.sv tb/csf_bench_pkg.sv tests/switchover/switchover_tb.sv \
    > $build/$config.build.log 2>&1 &&
    make -s -C $build/$config -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $build/$config.build.log 2>&1
  if [ $? -ne 0 ]; then
    grep -m 5 "%Error\|error:" $build/$config.build.log
    echo "bench does not build, see $build/$config.build.log"
    exit 1
  fi
done

log_of() {
  echo "$build/$(echo "$1" | tr -d '+' | tr ' =' ',-').log"
}

failed=0
for ((first = 0; first < ${#runs[@]}; first += 4)); do
  for run in "${runs[@]:first:4}"; do
    $build/$(config_of "$run")/bench $(plusargs_of "$run") > $(log_of "$run") 2>&1 &
  done
  wait
done

for run in "${runs[@]}"; do
  log=$(log_of "$run")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $log; then
    failed=1
    verdict="BENCH FAIL"
  fi
  printf "%-44s %-11s %s\n" "$run" "$verdict" "$log"
done
exit $failed

#!/usr/bin/env bash
# four-state run of one testbench: simulate.sh DIR TOP LIST [+PLUSARG ...]
# The run starts every register and memory at X. It works in DIR and exits
# non-zero on $error, $fatal, a failed assertion or a fault of its own.
set -euo pipefail

dir=$1
top=$2
list=$3
shift 3

cd "$dir"
exec "${POPPY:-poppy}" sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"

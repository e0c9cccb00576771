#!/usr/bin/env bash
# fails when a tool that the flow or the checks call is not on PATH
set -euo pipefail
missing=""
for command in make python3 verilator openroad signoff gatesyn laypnr eqcheck poppy; do
  command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "missing tools:$missing"
  exit 1
fi

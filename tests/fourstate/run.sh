#!/usr/bin/env bash
# four-state run of naknek_csf from an unknown start: no control output may be
# unknown after reset; RTL_DIR takes another copy of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath -e "${RTL_DIR:-$root/rtl}")
out=${FOURSTATE_BUILD_DIR:-$root/build/checks/fourstate}

# an initial block in the RTL would hide the unknown start
if grep -nE '^\s*initial\b' "$rtl"/*.sv; then
  echo "fourstate: the RTL sets initial values"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
{
  ls "$rtl"/*.sv
  echo "$root/tb/models/fakeregfile_128x64.sv"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  echo "$root/tests/fourstate/fourstate_tb.sv"
} > "$out/files.f"

status=0
"$root/tools/simulate.sh" "$out" fourstate_tb "$out/files.f" > "$out/simulate.log" 2>&1 || status=$?
grep '^fourstate:' "$out/simulate.log" || true
if [ $status -ne 0 ] || ! grep -qx 'fourstate: 26 passed, 0 failed' "$out/simulate.log"; then
  grep -v '^fourstate:' "$out/simulate.log" | tail -20
  echo "fourstate: FAIL (simulator exit $status, see $out/simulate.log)"
  exit 1
fi
echo "fourstate: PASS"

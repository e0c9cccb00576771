#!/usr/bin/env bash
# verdict.sh NAME KIND LOG STATUS: a run's last "KIND: N passed, M failed" line as a check line
set -u

name=$1
kind=$2
log=$3
status=$4

summary=$(grep -E "^$kind: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed$/\1/p')
if [ -z "$failed" ]; then
  echo "check $name - <=0 FAIL"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "check $name $failed <=0 FAIL"
  exit 1
fi
echo "check $name $failed <=0 PASS"

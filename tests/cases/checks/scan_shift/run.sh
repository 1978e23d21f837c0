#!/bin/bash
# Each faulty copy of the netlist must fail the scan shift check for its own reason.
# Usage: run.sh NETLIST FOLDER
set -uo pipefail

netlist=$1
folder=$2
here=$(dirname "$(readlink -f "$0")")
check=flow/checks/scan_shift/run.sh

rm -rf "$folder"
mkdir -p "$folder"
$check "$netlist" "$folder/good" > "$folder/good.log" 2>&1 \
  || { tail -5 "$folder/good.log"; echo "scan shift faults: FAIL, the good netlist does not pass"; exit 1; }
"$here/faults.py" "$netlist" "$folder/good/chains.json" "$folder" || exit 1

missed=0
while read -r case reason; do
  $check "$folder/$case.v" "$folder/$case" > "$folder/$case.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$reason" "$folder/$case.log"; then
    echo "$case: failed as it should: $(grep -m1 "$reason" "$folder/$case.log")"
  else
    echo "$case: not caught (status $status), see $folder/$case.log"
    missed=$((missed + 1))
  fi
done <<'CASES'
scan_enable_cut the output never repeats the input
lockup_missing without a lockup latch
capture_floating captured values are unknown
CASES

if [ $missed -ne 0 ]; then
  echo "scan shift faults: FAIL, $missed faults not caught"
  exit 1
fi
echo "scan shift faults: PASS, every fault fails the check"

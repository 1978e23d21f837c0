#!/bin/bash
# Each faulty copy of the design must fail the reset check.
# Usage: run.sh NETLIST FOLDER RTL_FILE...
set -uo pipefail

netlist=$1
folder=$2
shift 2
here=$(dirname "$(readlink -f "$0")")
check=flow/checks/reset_x/run.sh

rm -rf "$folder"
mkdir -p "$folder/rtl"
"$here/faults.py" "$netlist" "$folder" "$@" || exit 1

missed=0
rtl=()
for path in "$@"; do rtl+=("$folder/rtl/$(basename "$path")"); done
for case in rtl netlist; do
  if [ $case = rtl ]; then
    $check rtl "$folder/rtl_run" "${rtl[@]}" > "$folder/$case.log" 2>&1
  else
    $check netlist "$folder/netlist_run" "$folder/bvalid_undriven.v" > "$folder/$case.log" 2>&1
  fi
  status=$?
  if [ $status -ne 0 ] && grep -q "s_axi_bvalid is unknown" "$folder/$case.log"; then
    echo "$case: failed as it should: $(grep -m1 "s_axi_bvalid is unknown" "$folder/$case.log")"
  else
    echo "$case: not caught (status $status), see $folder/$case.log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "reset check faults: FAIL, $missed faults not caught"
  exit 1
fi
echo "reset check faults: PASS, every fault fails the check"

#!/bin/bash
# Each faulty copy of the netlist must fail the scan shift check for its own reason,
# and a copy with a spare flip-flop must pass the chain trace.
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

# off-chain registers, traced without simulation
trace() {
  flow/checks/scan_shift/chains.py --netlist "$folder/$1.v" --models $CELL_MODELS $MACRO_MODELS \
    --chains "${SCAN_CHAINS:-8}" --out "$folder/$1.json" > "$folder/$1.log" 2>&1
}
missed=0
if ! trace flop_unchained && grep -q "outside the TAP are on no chain" "$folder/flop_unchained.log"; then
  echo "flop_unchained: failed as it should: $(grep -m1 "on no chain" "$folder/flop_unchained.log")"
else
  echo "flop_unchained: not caught, see $folder/flop_unchained.log"
  missed=$((missed + 1))
fi
if trace spare_flop && grep -q ", 1 spare registers," "$folder/spare_flop.log"; then
  echo "spare_flop: passed as it should: $(grep -m1 "spare registers" "$folder/spare_flop.log")"
else
  echo "spare_flop: failed although spares are exempt, see $folder/spare_flop.log"
  missed=$((missed + 1))
fi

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
  echo "scan shift faults: FAIL, $missed cases not judged as they should be"
  exit 1
fi
echo "scan shift faults: PASS, every fault fails the check and the spare passes"

#!/bin/bash
# Scan shift and capture through every chain of a netlist.
# Usage: run.sh NETLIST FOLDER; SIMULATE, CELL_MODELS and MACRO_MODELS come from make.
set -uo pipefail

netlist=$1
folder=$2
here=$(dirname "$(readlink -f "$0")")

stop() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -n "${SIMULATE:-}" ] || stop "no simulator is set (SIMULATE)"
[ -f "$netlist" ] || stop "$netlist is missing"
for model in $CELL_MODELS $MACRO_MODELS; do
  [ -f "$model" ] || stop "$model is missing"
done

rm -rf "$folder"
mkdir -p "$folder"
cp "$netlist" "$folder/netlist.v"

# chains as stitched
"$here/chains.py" --netlist "$folder/netlist.v" --models $CELL_MODELS $MACRO_MODELS \
  --chains "${SCAN_CHAINS:-8}" --out "$folder/chains.json" || stop "the chains cannot be traced"
cycles=$("$here/scan_shift.py" stimulus --chains "$folder/chains.json" --out "$folder/stimulus.hex") \
  || stop "no stimulus"

# load, capture, unload
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' $CELL_MODELS $MACRO_MODELS "$folder/netlist.v" "$here/scan_shift_tb.sv"
} > "$folder/files.f"
$SIMULATE "$folder/files.f" scan_shift_tb +stimulus="$folder/stimulus.hex" +record="$folder/record.txt" \
  +cycles="$cycles" > "$folder/simulation.log" 2>&1 || stop "the simulation stopped, see $folder/simulation.log"
grep -q "scan shift bench: $cycles cycles recorded" "$folder/simulation.log" \
  || stop "the bench did not finish, see $folder/simulation.log"

"$here/scan_shift.py" judge --chains "$folder/chains.json" --stimulus "$folder/stimulus.hex" \
  --record "$folder/record.txt"

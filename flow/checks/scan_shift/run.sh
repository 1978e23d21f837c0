#!/bin/bash
# Scan shift and capture through every chain of a netlist.
# Usage: run.sh NETLIST FOLDER; SIMULATE, CELL_MODELS, MACRO_MODELS and CELL_LIBERTY come from make.
set -uo pipefail

netlist=$1
folder=$2
here=$(dirname "$(readlink -f "$0")")

stop() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -n "${SIMULATE:-}" ] || stop "no simulator is set (SIMULATE)"
[ -n "${CELL_LIBERTY:-}" ] || stop "no cell library is set (CELL_LIBERTY)"
[ -f "$CELL_LIBERTY" ] || stop "$CELL_LIBERTY is missing"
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

# clock gate enables, for the loads that open and close each gate
"$here/enables.py" --netlist "$folder/netlist.v" --models $CELL_MODELS $MACRO_MODELS --liberty "$CELL_LIBERTY" \
  --chains "$folder/chains.json" --out "$folder/enables" || stop "the clock gate enables cannot be read"
"$here/scan_shift.py" probes --chains "$folder/chains.json" --cones "$folder/enables" \
  --out "$folder/probes.svh" --inputs "$folder/inputs.svh" || stop "no probes"

{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$folder"
  printf '%s\n' $CELL_MODELS $MACRO_MODELS "$folder/netlist.v" "$here/scan_shift_tb.sv"
} > "$folder/files.f"

# Each round loads and captures several times from its own seed, with
# random input levels, and also from the states that the round before
# captured and from loads solved for the gates not yet seen. Rounds go on
# until the gates have been seen closed and open, a round shows nothing new,
# or six have run.
rounds=6
for round in $(seq 1 $rounds); do
  cycles=$("$here/scan_shift.py" stimulus --chains "$folder/chains.json" --folder "$folder" --round "$round" \
    --cones "$folder/enables") \
    || stop "no stimulus"
  log="$folder/simulation_$round.log"
  $SIMULATE "$folder/files.f" scan_shift_tb +stimulus="$folder/stimulus_$round.hex" \
    +inputs="$folder/inputs_$round.hex" +record="$folder/record_$round.txt" \
    +probe="$folder/probe_$round.txt" +cycles="$cycles" > "$log" 2>&1 \
    || stop "the simulation stopped, see $log"
  grep -q "scan shift bench: $cycles cycles recorded" "$log" || stop "the bench did not finish, see $log"
  "$here/scan_shift.py" settled --chains "$folder/chains.json" --folder "$folder" --rounds "$round" && break
done

"$here/scan_shift.py" judge --chains "$folder/chains.json" --folder "$folder" --rounds "$round"

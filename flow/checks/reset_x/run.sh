#!/bin/bash
# Four-state reset check of the RTL or of a netlist.
# Usage: run.sh LABEL FOLDER SOURCE...; SIMULATE, CELL_MODELS and MACRO_MODELS come from make.
set -uo pipefail

label=$1
folder=$2
shift 2
here=$(dirname "$(readlink -f "$0")")

stop() {
  echo "reset check $label: FAIL, $1"
  exit 1
}

[ -n "${SIMULATE:-}" ] || stop "no simulator is set (SIMULATE)"
[ $# -gt 0 ] || stop "no source is given"
for source in "$@" $CELL_MODELS $MACRO_MODELS; do
  [ -f "$source" ] || stop "$source is missing"
done

# The sources are copied, so that an edit during the run cannot change them.
rm -rf "$folder"
mkdir -p "$folder/sources"
cp --parents "$@" "$folder/sources"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' $CELL_MODELS $MACRO_MODELS
  for source in "$@"; do echo "$folder/sources/$source"; done
  echo "$here/reset_x_tb.sv"
} > "$folder/files.f"

$SIMULATE "$folder/files.f" reset_x_tb +label="$label" > "$folder/simulation.log" 2>&1
status=$?
grep "^reset check $label:" "$folder/simulation.log"
grep -q "^reset check $label: FAIL" "$folder/simulation.log" && exit 1
[ $status -eq 0 ] || stop "the simulation ended with status $status, see $folder/simulation.log"
grep -q "^reset check $label: PASS" "$folder/simulation.log" || stop "no verdict from the bench, see $folder/simulation.log"

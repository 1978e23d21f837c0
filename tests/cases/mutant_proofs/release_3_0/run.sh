#!/bin/bash
# Equivalence proofs of release 3.0's surviving mutants 16, 95 and 99, each also run on a mutant that differs.
# Usage: run.sh [FOLDER [RTL_FOLDER]], RTL_FOLDER being rtl3/ unless given
set -uo pipefail

here=$(dirname "$(readlink -f "$0")")
root=$(readlink -f "$here/../../../..")
out=$(readlink -m "${1:-$root/build/checks-r3/mutant_proofs}")
rtl=$(readlink -m "${2:-$root/rtl3}")
limit=${PROOF_SECONDS:-1800}

for tool in sby yosys yosys-abc z3 patch; do
  if ! command -v $tool > /dev/null; then
    echo "mutant proofs: FAIL, $tool is not installed"
    exit 1
  fi
done

if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "mutant proofs: FAIL, no RTL in $rtl"
  exit 1
fi
echo "mutant proofs on $rtl"

# run name, proof, patch, expected status
runs=(
  "mutant16          mutant16       mutant16.patch               PASS"
  "mutant16_differs  mutant16       mutant16_differs.patch       FAIL"
  "mutant95          mutant95       mutant95.patch               PASS"
  "mutant95_differs  mutant95       mutant95_differs.patch       FAIL"
  "mutant99          mutant99       mutant99.patch               PASS"
  "mutant99_differs  mutant99       mutant99_differs.patch       FAIL"
)

rm -rf "$out"
mkdir -p "$out"
missed=0
TIMEFORMAT='%3U %3S'

for entry in "${runs[@]}"; do
  read -r name proof patch expected <<< "$entry"
  folder=$out/$name
  sources=$folder/sources

  # the RTL, and a mutated copy of the files that the patch names
  mkdir -p "$sources/rtl" "$sources/mutant" "$sources/models"
  cp "$rtl"/*.sv "$sources/rtl/"
  cp "$here"/../clock_gate_cell.sv "$here"/../pointer_macro.sv "$here"/clock_gate_and.sv "$sources/models/"
  if [ "$patch" != - ]; then
    for path in $(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$here/$patch"); do
      if [ "${path%%/*}" = mutant ]; then
        cp "$sources/rtl/${path#mutant/}" "$sources/$path"
      fi
    done
    if ! patch -s -p0 --fuzz=0 -d "$sources" < "$here/$patch" > "$folder/patch.log" 2>&1; then
      echo "$name: patch $patch does not apply to $rtl, see $folder/patch.log"
      missed=$((missed + 1))
      continue
    fi
  fi

  { time SOURCES=$sources timeout "$limit" sby -f -d "$folder/sby" "$here/$proof.sby" \
      > "$folder/sby.log" 2>&1; } 2> "$folder/cpu.txt"
  cpu=$(awk '{ printf "%.1f", $1 + $2 }' "$folder/cpu.txt")
  status=$(awk '{ print $1; exit }' "$folder/sby/status" 2> /dev/null)
  status=${status:-UNDECIDED}

  if [ "$expected" = PASS ] && [ "$status" = PASS ]; then
    echo "$name: proved, $cpu s CPU"
  elif [ "$expected" = FAIL ] && [ "$status" = FAIL ] && [ -s "$folder/sby/engine_0/trace.vcd" ]; then
    assertion=$(grep -m1 -o "Assert failed in .*" "$folder/sby.log")
    echo "$name: failed as it should, $cpu s CPU, ${assertion:-no assertion named}"
  else
    echo "$name: $status where $expected was expected, $cpu s CPU, see $folder/sby.log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "mutant proofs: FAIL, $missed of ${#runs[@]} runs not as expected"
  exit 1
fi
echo "mutant proofs: PASS, every proof passed and every run on a differing mutant failed with a trace"

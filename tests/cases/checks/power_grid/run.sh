#!/bin/bash
# The power grid check on a small hand-made grid: the good case must pass and
# each fault must fail for its own reason.
# Usage: run.sh TECH_LEF MACRO_LIB FOLDER; PLOT_PYTHON comes from make.
set -uo pipefail

tech_lef=$1
macro_lib=$2
folder=$3
here=$(dirname "$(readlink -f "$0")")
check="${PLOT_PYTHON:-python3} flow/checks/power_grid/power_grid.py"
rm -rf "$folder"
mkdir -p "$folder"

common=(--geometry "$here/geometry.tsv" --tech-lef "$tech_lef" --power-mw 12 --supply 1.2 --nets VDD)
wrong=0

expect() {
  local case=$1 outcome=$2 reason=$3
  shift 3
  if [ "$1" = bist_power ]; then
    shift
    flow/checks/power_grid/bist_power.py --macro-lib "RM_IHPSG13_1P_256x32_c2_bm_bist=$macro_lib" \
      --clock-period 8.51 --out "$folder/$case" "$@" > "$folder/$case.log" 2>&1
  else
    $check --label "$case" --map "$folder/$case.png" "${common[@]}" "$@" > "$folder/$case.log" 2>&1
  fi
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$reason" "$folder/$case.log"; then
      echo "$case: ${outcome}ed as it should: $(grep -m1 -- "$reason" "$folder/$case.log")"
      return
    fi
  fi
  echo "$case: expected to $outcome (status $status), see $folder/$case.log"
  wrong=$((wrong + 1))
}

expect good pass "PASS" --ir "$here/good"
expect em_over fail "Metal5: .* of 70% of the DC limit" --ir "$here/em_over"
expect off_grid fail "lie on no supply shape" --ir "$here/off_grid"
expect missing fail "VDD.voltage.csv is missing" --ir "$here/missing"
expect taps_short fail "the taps carry" --ir "$here/good" --power-mw 20
expect drop_over fail "VDD drops" --ir "$here/good" --judge-drop --drop-limit-pct 0.5
expect bist_power pass "u_od .* 1.24x" bist_power --instances "$here/instances.tsv" --group u_od
expect bist_group_empty fail "the BIST group u_enc has no macro" bist_power --instances "$here/instances.tsv" \
  --group u_od --group u_enc

if [ $wrong -ne 0 ]; then
  echo "power grid cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "power grid cases: PASS, the good grids pass and every fault fails"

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
bist=(--bist --judge-drop --macro-lib "RM_IHPSG13_1P_256x32_c2_bm_bist=$macro_lib" --clock-period 8.51 --group u_od)
wrong=0

expect() {
  local case=$1 outcome=$2 reason=$3
  shift 3
  $check --label "$case" --map "$folder/$case.png" "${common[@]}" "$@" > "$folder/$case.log" 2>&1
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
expect bist_busy_macro pass "PASS" --ir "$here/good" "${bist[@]}" --instances "$here/instances_busy_macro.tsv"
expect bist_idle_macro fail "Metal5: .* of 70% of the DC limit" --ir "$here/good" "${bist[@]}" \
  --instances "$here/instances_idle_macro.tsv"

if [ $wrong -ne 0 ]; then
  echo "power grid cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "power grid cases: PASS, the good grids pass and every fault fails"

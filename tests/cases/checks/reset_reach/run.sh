#!/bin/bash
# The reset reach check on netlists flattened from synthesis: the current RTL
# must pass, and release 4.0's AXI slave, whose start logic read the raw
# aresetn, must fail, as must a truncated netlist and a port that drives nothing.
# Usage: run.sh FOLDER GOOD_SYNTH BAD_SYNTH; CELL_MODELS, MACRO_MODELS,
# STDCELL_SLOW_LIB and MACRO_SLOW_LIBS come from make.
set -uo pipefail

folder=$1
good=$2
bad=$3
check=flow/checks/reset_reach/reset_reach.py
wrong=0
mkdir -p "$folder"

# Synthesis keeps the hierarchy, and the check reads flat netlists without
# assign statements: flatten, and drop the assigns, which only join output
# ports to their drivers.
flatten() {
  local libs=""
  for lib in $STDCELL_SLOW_LIB $MACRO_SLOW_LIBS; do libs="$libs read_liberty -lib $lib;"; done
  yosys -q -p "$libs read_verilog $1; hierarchy -top odc; flatten; opt_clean -purge; write_verilog -noattr -noexpr $2.full" \
    > "$2.log" 2>&1 || { echo "cannot flatten $1, see $2.log"; exit 1; }
  grep -v "^ *assign " "$2.full" > "$2"
}
flatten "$good" "$folder/good.v"
flatten "$bad" "$folder/release_4_0.v"
head -n 200 "$folder/good.v" > "$folder/truncated.v"

# expect CASE OUTCOME REASON NETLIST PORT
expect() {
  local case=$1 outcome=$2 reason=$3 netlist=$4 port=$5
  local log=$folder/$case.log
  "$check" "$netlist" --port "$port" --models $CELL_MODELS $MACRO_MODELS > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$reason" "$log"; then
      echo "$case: ${outcome}ed as it should: $(grep -m1 -- "$reason" "$log")"
      return 0
    fi
  fi
  echo "$case: expected to $outcome (status $status) with '$reason', it printed:"
  head -n 20 "$log"
  wrong=$((wrong + 1))
}

expect current pass "PASS, only clear pins" "$folder/good.v" aresetn
expect release_4.0 fail "FAIL, the port reaches [0-9]* pins that are not clears" "$folder/release_4_0.v" aresetn
expect truncated fail "FAIL, " "$folder/truncated.v" aresetn
expect no_loads fail "FAIL, the port drives nothing" "$folder/good.v" absent_port

if [ $wrong -ne 0 ]; then
  echo "reset reach cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "reset reach cases: PASS, release 4.0's slave and the bad inputs failed as they should"

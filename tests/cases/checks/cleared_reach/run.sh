#!/bin/bash
# The cleared reach check on netlists flattened from synthesis: the current RTL
# must pass, and release 4.1's AXI slave, whose read-write registers took the
# cleared state through the write decode, must fail, as must a truncated
# netlist, a list without one of its entries, a list with a name that nothing
# reaches and a list that cannot be read.
# Usage: run.sh FOLDER GOOD_SYNTH BAD_SYNTH ALLOWED; CELL_MODELS, MACRO_MODELS,
# STDCELL_SLOW_LIB and MACRO_SLOW_LIBS come from make.
set -uo pipefail

folder=$1
good=$2
bad=$3
allowed=$4
check=flow/checks/reset_reach/cleared_reach.py
wrong=0
mkdir -p "$folder"

flatten() {
  local libs=""
  for lib in $STDCELL_SLOW_LIB $MACRO_SLOW_LIBS; do libs="$libs read_liberty -lib $lib;"; done
  yosys -q -p "$libs read_verilog $1; hierarchy -top odc; flatten; opt_clean -purge; write_verilog -noattr -noexpr $2.full" \
    > "$2.log" 2>&1 || { echo "cannot flatten $1, see $2.log"; exit 1; }
  grep -v "^ *assign " "$2.full" > "$2"
}
flatten "$good" "$folder/good.v"
flatten "$bad" "$folder/release_4_1.v"
head -n 200 "$folder/good.v" > "$folder/truncated.v"
grep -q "^register u_regs/u_axi/register_write " "$allowed" || { echo "the list has no register_write entry"; exit 1; }
grep -v "^register u_regs/u_axi/register_write " "$allowed" > "$folder/without_decision.txt"
{ cat "$allowed"; echo "register u_regs/u_axi/absent_register  no such register"; } > "$folder/stale.txt"
{ cat "$allowed"; echo "u_regs/u_axi/in_reset"; } > "$folder/unreadable.txt"

# expect CASE OUTCOME REASON NETLIST LIST
expect() {
  local case=$1 outcome=$2 reason=$3 netlist=$4 list=$5
  local log=$folder/$case.log
  "$check" "$netlist" --port aresetn --allowed "$list" --models $CELL_MODELS $MACRO_MODELS > "$log" 2>&1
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

expect current pass "PASS, only cleared registers" "$folder/good.v" "$allowed"
expect release_4.1 fail "FAIL, [0-9]* registers or outputs outside the list" "$folder/release_4_1.v" "$allowed"
expect release_4.1_base0 fail "not allowed register u_regs.u_axi.base0" "$folder/release_4_1.v" "$allowed"
expect truncated fail "FAIL, " "$folder/truncated.v" "$allowed"
expect without_decision fail "not allowed register u_regs.u_axi.register_write" "$folder/good.v" "$folder/without_decision.txt"
expect stale_entry fail "listed but not reached: register u_regs/u_axi/absent_register" "$folder/good.v" "$folder/stale.txt"
expect unreadable_list fail "FAIL, .*cannot read" "$folder/good.v" "$folder/unreadable.txt"

if [ $wrong -ne 0 ]; then
  echo "cleared reach cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "cleared reach cases: PASS, release 4.1's slave and the bad inputs failed as they should"

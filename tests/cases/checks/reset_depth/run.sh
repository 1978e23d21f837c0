#!/bin/bash
# The reset depth check on three small netlists: the shallow tree must pass at
# 3 levels, and the 5-level tree and the tree on an undriven net must fail.
# Usage: run.sh (from the repository root)
set -uo pipefail

here=$(dirname "$(readlink -f "$0")")
check=flow/scripts/reset_depth.py
wrong=0

expect() {
  local case=$1 outcome=$2 reason=$3
  local log
  log=$("$check" "$here/$case.v" --max-levels 3 2>&1)
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$reason" <<< "$log"; then
      echo "$case: ${outcome}ed as it should: $(grep -m1 -- "$reason" <<< "$log")"
      return
    fi
  fi
  echo "$case: expected to $outcome (status $status), it printed:"
  echo "$log"
  wrong=$((wrong + 1))
}

expect shallow pass "PASS, every reset within 3 levels"
expect deep fail "worst flop\[1\] with 5"
expect undriven fail "rst_x has no driver"

if [ $wrong -ne 0 ]; then
  echo "reset depth cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "reset depth cases: PASS, the shallow tree passes and the faults fail"

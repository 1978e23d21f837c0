#!/bin/bash
# The view arc check on a small view with both forms of a clear, on copies of
# it with logic from the reset and from a valid, and on release 3.0's view.
# Usage: view_arcs.sh FOLDER RELEASE_3.0_VIEW; TOP, OUTPUTS and CLEAR_PORT (of the block) come from make.
set -uo pipefail

folder=$1
release_view=$2
here=$(dirname "$(readlink -f "$0")")
check=flow/checks/port_paths/view_arcs.tcl
wrong=0
mkdir -p "$folder"

# expect CASE OUTCOME REASON VIEW TOP OUTPUTS CLEAR_PORT
expect() {
  local case=$1 outcome=$2 reason=$3
  local log=$folder/$case.log
  VIEW=$4 TOP=$5 OUTPUTS=$6 CLEAR_PORT=$7 sta -no_splash -exit "$check" > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -qE -- "$reason" "$log"; then
      echo "$case: ${outcome}ed as it should: $(grep -m1 -E -- "$reason" "$log" | tr -s ' ')"
      return
    fi
  fi
  echo "$case: expected to $outcome (status $status) with '$reason', it printed:"
  cat "$log"
  wrong=$((wrong + 1))
}

small() {
  expect "$1" "$2" "$3" "$4" handshake "ready response" resetn
}

# The clear arc to ready gets a rise table, so the reset's rise reaches the
# output as logic would pass it.
sed '0,/cell_fall (scalar) { values ("0.60"); }/s//cell_rise (scalar) { values ("0.60"); }\n        &/' \
  "$here/clear_view.lib" > "$folder/reset_logic.lib"
# valid reaches ready through logic
sed '0,/related_pin : "resetn";/s//related_pin : "valid";/' "$here/clear_view.lib" > "$folder/valid_logic.lib"

small clear_view pass "ready +resetn +combinational +fall>fall +1 +clear" "$here/clear_view.lib"
small reset_logic fail "ready +resetn +combinational +fall>fall rise>rise +1 +logic" "$folder/reset_logic.lib"
small valid_logic fail "ready +valid +combinational +fall>fall +1 +logic" "$folder/valid_logic.lib"
small missing_view fail "absent.lib is missing" "$here/absent.lib"

# release 3.0: the write readies from both valids, and every output from aresetn
expect release_3.0 fail "s_axi_awready +s_axi_awvalid +combinational .* logic" "$release_view" "$TOP" "$OUTPUTS" "$CLEAR_PORT"
if [ -f "$folder/release_3.0.log" ]; then
  grep "logic (not allowed)" "$folder/release_3.0.log"
fi

if [ $wrong -ne 0 ]; then
  echo "view arc cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "view arc cases: PASS, release 3.0 and the faults failed as they should"

#!/bin/bash
# The port path check on two small netlists, on inputs that it cannot read,
# and on release 3.0's netlist, whose AXI slave has paths through logic.
# Usage: run.sh FOLDER NETLIST MODE=SDC...; TOP, STDCELL_SLOW_LIB and MACRO_SLOW_LIBS come from make.
set -uo pipefail

folder=$1
netlist=$2
shift 2
here=$(dirname "$(readlink -f "$0")")
check=flow/checks/port_paths/run.sh
wrong=0
mkdir -p "$folder"

# The pairs that a run lists under one heading, one "INPUT -> OUTPUT" a line
pairs() {
  awk -v heading="$2" '/^through / { listing = index($0, heading) == 1; next }
    listing && /^  [^ ]/ { sub(/^  /, ""); print }' "$1" | sort
}

# expect CASE OUTCOME REASON NETLIST TOP MODE=SDC...
expect() {
  local case=$1 outcome=$2 reason=$3 case_netlist=$4 case_top=$5
  shift 5
  local log=$folder/$case.log
  TOP=$case_top "$check" "$folder/$case" "$case_netlist" "$@" > "$log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$reason" "$log"; then
      echo "$case: ${outcome}ed as it should: $(grep -m1 -- "$reason" "$log")"
      return 0
    fi
  fi
  echo "$case: expected to $outcome (status $status) with '$reason', it printed:"
  cat "$log"
  wrong=$((wrong + 1))
  return 1
}

# small cases: a clear passes, logic fails, and case analysis decides which
expect registered pass "^  resetn -> ready" "$here/registered.v" handshake func="$here/func.sdc"
expect registered_shift fail "^  scan_in -> scan_out" "$here/registered.v" handshake shift="$here/shift.sdc"
expect combinational fail "func: FAIL, 2 input to output pairs" "$here/combinational.v" handshake func="$here/func.sdc"

# inputs that the check cannot read
head -n 14 "$here/registered.v" > "$folder/truncated.v"
grep -v set_case_analysis "$here/func.sdc" > "$folder/no_case.sdc"
expect missing_netlist fail "absent.v is missing" "$here/absent.v" handshake func="$here/func.sdc"
expect unknown_mode fail "unknown mode capture" "$here/registered.v" handshake capture="$here/func.sdc"
expect truncated_netlist fail "syntax error" "$folder/truncated.v" handshake func="$here/func.sdc"
expect no_case_analysis fail "no case analysis" "$here/registered.v" handshake func="$folder/no_case.sdc"

# Release 3.0 drives the write readies from both valids and gates all five
# handshake outputs with aresetn. Scan mode takes aresetn out of the gating.
writes="s_axi_awvalid -> s_axi_awready
s_axi_awvalid -> s_axi_wready
s_axi_wvalid -> s_axi_awready
s_axi_wvalid -> s_axi_wready"
resets="aresetn -> s_axi_arready
aresetn -> s_axi_awready
aresetn -> s_axi_bvalid
aresetn -> s_axi_rvalid
aresetn -> s_axi_wready"
if expect release_3.0 fail "port paths: FAIL" "$netlist" "$TOP" "$@"; then
  for mode_sdcs in "$@"; do
    mode=${mode_sdcs%%=*}
    expected=$(sort <<< "$writes")
    [ "$mode" = shift ] || expected=$(sort <<< "$writes"$'\n'"$resets")
    listed=$(pairs "$folder/release_3.0/$mode.log" "through logic alone")
    if [ "$listed" = "$expected" ]; then
      echo "release_3.0 $mode: $(wc -l <<< "$listed") pairs through logic, as expected"
    else
      echo "release_3.0 $mode: expected these pairs through logic:"
      echo "$expected"
      echo "but the check listed:"
      echo "$listed"
      wrong=$((wrong + 1))
    fi
  done
fi

if [ $wrong -ne 0 ]; then
  echo "port path cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "port path cases: PASS, release 3.0 and the faults failed as they should"

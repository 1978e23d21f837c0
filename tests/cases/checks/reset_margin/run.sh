#!/bin/bash
# The reset margin check on bad inputs: constraints that take recovery or
# removal under the floor, constraints that time no clear, and missing
# parasitics. Each must fail for its reason, in func mode at the slow corner.
# Usage: run.sh FOLDER NETLIST SDC_DIR SPEF_PATTERN, as the check itself.
set -uo pipefail

folder=$1
netlist=$2
sdc_dir=$3
spef_pattern=$4
check=flow/checks/reset_margin/run.sh
wrong=0
mkdir -p "$folder"

# expect CASE REASON SDC_DIR SPEF_PATTERN
expect() {
  local case=$1 reason=$2 case_sdc_dir=$3 case_spef=$4
  local log=$folder/$case.log
  MODES=func CORNERS=slow "$check" "$folder/$case" "$netlist" "$case_sdc_dir" "$case_spef" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$reason" "$log"; then
    echo "$case: failed as it should: $(grep -m1 -- "$reason" "$log")"
    return 0
  fi
  echo "$case: expected to fail (status $status) with '$reason', it printed:"
  cat "$log"
  wrong=$((wrong + 1))
}

# bad constraints, each a copy of the func file with one line added
bad() {
  mkdir -p "$folder/$1/sdc"
  { cat "$sdc_dir/func.sdc"; echo "$2"; } > "$folder/$1/sdc/func.sdc"
}
bad recovery "set_clock_uncertainty -setup 6.0 [get_clocks {clk aclk}]"
bad removal "set_clock_uncertainty -hold 3.0 [get_clocks {clk aclk}]"
bad untimed "set_false_path -to [get_pins -hierarchical */RESET_B]"

expect recovery "worst recovery slack .* is under the floor" "$folder/recovery/sdc" "$spef_pattern"
expect removal "worst removal slack .* is under the floor" "$folder/removal/sdc" "$spef_pattern"
expect untimed "no clear is timed in this mode" "$folder/untimed/sdc" "$spef_pattern"
expect missing_parasitics "absent_slow.spef is missing" "$sdc_dir" "$folder/absent_CORNER.spef"

if [ $wrong -ne 0 ]; then
  echo "reset margin cases: FAIL, $wrong cases went the wrong way"
  exit 1
fi
echo "reset margin cases: PASS, every bad input failed as it should"

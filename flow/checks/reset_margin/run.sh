#!/bin/bash
# Recovery and removal slack of the clears against the floor, in every mode at
# every corner, and the slack between clk and aclk in each direction.
# Usage: run.sh FOLDER NETLIST SDC_DIR SPEF_PATTERN; SPEF_PATTERN holds CORNER,
# and TOP, STDCELL_{SLOW,TYP,FAST}_LIB and MACRO_{SLOW,TYP,FAST}_LIBS come from make.
set -uo pipefail

folder=$1
netlist=$2
sdc_dir=$3
spef_pattern=$4
here=$(dirname "$(readlink -f "$0")")
recovery_floor=${RECOVERY_FLOOR:-1.85}
removal_floor=${REMOVAL_FLOOR:-0.24}
modes=${MODES:-func shift bist}
corners=${CORNERS:-slow typ fast}

stop() {
  echo "reset margin: FAIL, $1"
  exit 1
}

[ -n "${TOP:-}" ] || stop "TOP is not set"
command -v sta > /dev/null || stop "sta is not installed"
[ -f "$netlist" ] || stop "$netlist is missing"
mkdir -p "$folder"

# one timer a mode and corner, three at a time
run() {
  local mode=$1 corner=$2
  local upper=${corner^^}
  local stdcell=STDCELL_${upper}_LIB macros=MACRO_${upper}_LIBS
  NETLIST=$netlist MODE=$mode CORNER=$corner MODE_SDCS="$sdc_dir/$mode.sdc" SPEF=${spef_pattern//CORNER/$corner} \
    LIBS="${!stdcell:-} ${!macros:-}" sta -no_splash -exit "$here/reset_margin.tcl" > "$folder/${mode}_$corner.log" 2>&1
  echo $? > "$folder/${mode}_$corner.status"
}
for corner in $corners; do
  for mode in $modes; do
    run "$mode" "$corner" &
  done
  wait
done

# every run must end with its measurement, and every timed check meet the floor
failed=0
printf "%-6s %-5s %10s %10s %10s %10s\n" mode corner recovery pins removal pins > "$folder/summary.txt"
for corner in $corners; do
  for mode in $modes; do
    log=$folder/${mode}_$corner.log
    label="$mode $corner"
    if [ "$(cat "$folder/${mode}_$corner.status")" != 0 ] || ! grep -q "^reset margin $label: measured$" "$log"; then
      echo "reset margin $label: FAIL, the timer did not finish, see $log"
      grep "FAIL" "$log"
      failed=$((failed + 1))
      continue
    fi
    recovery=$(sed -n "s/^recovery $label: \([^ ]*\) ns.* timed at \([0-9]*\) of .*/\1 \2/p" "$log")
    removal=$(sed -n "s/^removal $label: \([^ ]*\) ns.* timed at \([0-9]*\) of .*/\1 \2/p" "$log")
    if [ -z "$recovery" ] || [ -z "$removal" ]; then
      echo "reset margin $label: FAIL, no recovery or removal line in $log"
      failed=$((failed + 1))
      continue
    fi
    read -r recovery_slack recovery_pins <<< "$recovery"
    read -r removal_slack removal_pins <<< "$removal"
    printf "%-6s %-5s %10s %10s %10s %10s\n" "$mode" "$corner" "$recovery_slack" "$recovery_pins" \
      "$removal_slack" "$removal_pins" >> "$folder/summary.txt"
    grep "^\(recovery\|removal\|pair\) $label" "$log"
    for check in "recovery $recovery_slack $recovery_floor" "removal $removal_slack $removal_floor"; do
      read -r kind slack floor <<< "$check"
      if [ "$slack" = none ]; then
        echo "reset margin $label: no $kind check on any clear pin"
      elif ! awk -v slack="$slack" -v floor="$floor" 'BEGIN { exit !(slack >= floor) }'; then
        echo "reset margin $label: FAIL, worst $kind slack $slack ns is under the floor of $floor ns"
        failed=$((failed + 1))
      fi
    done
  done
done

# Shift mode holds the core's clears by case analysis, so a mode may time
# none, but the clears of the functional mode must be timed
for mode in func bist; do
  [[ " $modes " == *" $mode "* ]] || continue
  for corner in $corners; do
    if grep -q "^\(recovery\|removal\) $mode $corner: none" "$folder/${mode}_$corner.log"; then
      echo "reset margin $mode $corner: FAIL, no clear is timed in this mode"
      failed=$((failed + 1))
    fi
  done
done

cat "$folder/summary.txt"
if [ $failed -ne 0 ]; then
  echo "reset margin: FAIL, $failed cases under the floor or not measured"
  exit 1
fi
echo "reset margin: PASS, recovery >= $recovery_floor ns and removal >= $removal_floor ns wherever timed"

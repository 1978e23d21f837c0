#!/bin/bash
# Each fault must make the floorplan check fail on its own check, and the clean layout must pass.
# Usage: tests/cases/floorplan/run.sh PLACED.def FOLDER, with the flow settings in the environment
set -uo pipefail
good=$1
folder=$2
mkdir -p "$folder"
export PENDING_FILE=/dev/null
status=0

check() {
  DEF=$1 openroad -exit -no_splash flow/check_floorplan.tcl > "$2" 2>&1
}

# layout faults: FAULT CHECK; a spare in use only where the layout has spare flip-flops
faults=$(cat <<'LIST'
outline outline
halo halos
keep_out keep_outs
orientation macros
pin_side pin_sides
bit_order bit_order
supply_tap supply_taps
chain_break chains
chain_balance chain_balance
lockup chains
LIST
)
if grep -q '^ *- spare_[0-9]*_flop' "$good"; then
  faults="$faults"$'\n'"spare_in_use chains"
else
  echo "spare_in_use: the layout has no spare flip-flops"
fi
while read -r fault expected; do
  DEF=$good FAULT=$fault OUT=$folder/$fault.def openroad -exit -no_splash tests/cases/floorplan/faults.tcl \
    > "$folder/$fault.plant.log" 2>&1 || { echo "$fault: could not plant"; status=1; continue; }
  if check "$folder/$fault.def" "$folder/$fault.log"; then
    echo "$fault: the check passed"
    status=1
  elif grep -q "^FAIL  $expected " "$folder/$fault.log"; then
    echo "$fault: $(grep "^FAIL  $expected " "$folder/$fault.log")"
  else
    echo "$fault: failed, but not on $expected"
    status=1
  fi
done <<< "$faults"

# setting faults: VARIABLE=VALUE CHECK
while read -r setting expected; do
  if env "$setting" DEF=$good openroad -exit -no_splash flow/check_floorplan.tcl > "$folder/setting.log" 2>&1; then
    echo "$setting: the check passed"
    status=1
  elif grep -q "^FAIL  $expected " "$folder/setting.log"; then
    echo "$setting: $(grep "^FAIL  $expected " "$folder/setting.log")"
  else
    echo "$setting: failed, but not on $expected"
    status=1
  fi
done <<'LIST'
UTILIZATION_TARGET=0.40 utilization
MAX_ROUTING_LAYER=TopMetal1 routing_layers
SCAN_CHAINS=7 chains
LIST

# the clean layout
if check "$good" "$folder/clean.log"; then
  echo "clean: passes"
else
  echo "clean: $(grep '^FAIL' "$folder/clean.log" | head -3)"
  status=1
fi
exit $status

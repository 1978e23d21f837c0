#!/bin/bash
# Global placement on copies of the functional constraints with one fault each:
# an output left without a delay must stop the stage at its setup check, and an
# exception to a register that does not exist must fail the log check.
# Usage: run.sh SDC FOLDER, with IN and the flow settings in the environment, and
# STAGE and LOG_CHECK from make, commands that take the stage's log from LOG.
set -uo pipefail

sdc=$1
folder=$2
[ -f "$sdc" ] || { echo "constraint faults: FAIL, $sdc is missing"; exit 1; }
[ -n "${STAGE:-}" ] && [ -n "${LOG_CHECK:-}" ] || { echo "constraint faults: FAIL, STAGE or LOG_CHECK is not set"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"
missed=0

run_stage() {
  LOG=$folder/$1.log OUT=$folder/$1.odb SDC_FUNC=$folder/$1.sdc eval "$STAGE" > "$folder/$1.out" 2>&1
}
check_log() {
  LOG=$folder/$1.log eval "$LOG_CHECK" > "$folder/$1.check" 2>&1
}

# tdo without its output delays
sed '/set_output_delay.*\[get_ports tdo\]/d' "$sdc" > "$folder/unconstrained.sdc"
removed=$(($(wc -l < "$sdc") - $(wc -l < "$folder/unconstrained.sdc")))
if [ "$removed" -ne 2 ]; then
  echo "unconstrained: could not plant, $removed lines removed from $sdc"
  missed=$((missed + 1))
elif run_stage unconstrained; then
  echo "unconstrained: not caught, the stage passed, see $folder/unconstrained.log"
  missed=$((missed + 1))
elif grep -q 'check_setup is not clean' "$folder/unconstrained.out" && grep -q 'unconstrained endpoint' "$folder/unconstrained.out"; then
  echo "unconstrained: failed as it should: $(grep -m1 'unconstrained endpoint' "$folder/unconstrained.out")"
else
  echo "unconstrained: the stage failed, but not at its setup check, see $folder/unconstrained.out"
  missed=$((missed + 1))
fi

# a hold exception to the reset synchronizer's first stage under a name that
# synthesis does not give it
{ cat "$sdc"; echo 'set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_clkrst/u_rst_sync/first_stage*/D}]'; } \
  > "$folder/unmatched.sdc"
if ! run_stage unmatched; then
  echo "unmatched: the stage failed before the log check, see $folder/unmatched.out"
  missed=$((missed + 1))
elif check_log unmatched; then
  echo "unmatched: not caught, the log check passed"
  missed=$((missed + 1))
elif grep -q 'match nothing' "$folder/unmatched.check"; then
  echo "unmatched: failed as it should: $(grep -m1 'first_stage' "$folder/unmatched.check")"
else
  echo "unmatched: the log check failed for another reason, see $folder/unmatched.check"
  missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
  echo "constraint faults: FAIL, $missed cases not judged as they should be"
  exit 1
fi
echo "constraint faults: PASS, both faults stop the placement stage"

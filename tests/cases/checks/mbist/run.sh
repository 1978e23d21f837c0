#!/bin/bash
# Each patch here makes a scratch copy of an RTL folder that the MBIST unit
# bench must fail with an error of its own; a bench that does not build is no
# catch.
# Usage: run.sh FOLDER BENCH CANDIDATE_FOLDER, where BENCH is the bench's run.sh.
set -uo pipefail

folder=$(mkdir -p "$1" && cd "$1" && pwd)
bench=$2
candidate=$3
cases=$(dirname "$0")
patches=$(ls "$cases"/*.patch 2>/dev/null)
[ -n "$patches" ] || { echo "mbist faults: no cases in $cases"; exit 1; }
[ -f "$bench" ] || { echo "mbist faults: no bench at $bench"; exit 1; }

status=0
for patch in $patches; do
  name=$(basename "$patch" .patch)
  work=$folder/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$candidate"/*.sv "$work/rtl/"
  if ! patch -d "$work/rtl" -p1 --quiet --no-backup-if-mismatch < "$patch"; then
    echo "$name: the patch does not apply"
    status=1
    continue
  fi
  if RTL_DIR=$work/rtl OUT=$work/sim sh "$bench" > "$work/bench.log" 2>&1; then
    echo "$name: not caught"
    status=1
  elif grep -q '^TEST FAIL' "$work/sim/run.log" 2>/dev/null && grep -q '^ERROR' "$work/sim/run.log"; then
    echo "$name: failed as it should: $(grep '^TEST FAIL' "$work/sim/run.log")"
    grep '^ERROR' "$work/sim/run.log" | head -3 | sed 's/^/  /'
  else
    echo "$name: the bench ended without an error of its own; see $work/bench.log"
    status=1
  fi
done
exit $status

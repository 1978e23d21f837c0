#!/bin/bash
# Each patch here makes a scratch copy of release 3.0's RTL that the
# register-by-register proof against release 1.2 must reject with points that
# differ; a proof that ends for another reason is no catch.
# Usage: run.sh FOLDER GOLDEN_FOLDER CANDIDATE_FOLDER FILE...; GATE_EQUIV and the libraries come from make,
# CASES names another folder of patches.
set -uo pipefail

folder=$1
golden=$2
candidate=$3
shift 3
cases=${CASES:-$(dirname "$0")}
[ -n "${GATE_EQUIV:-}" ] || { echo "gate-equiv faults: no proof is set (GATE_EQUIV)"; exit 1; }
patches=$(ls "$cases"/*.patch 2>/dev/null)
[ -n "$patches" ] || { echo "gate-equiv faults: no cases in $cases"; exit 1; }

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
  if $GATE_EQUIV "$work/proof" "$golden" "$work/rtl" "$@" > "$work/proof.log" 2>&1; then
    echo "$name: not caught"
    status=1
  elif grep -q "Verdict: NOT-EQUIVALENT\|diagnosis: points that differ" "$work/proof/equiv.log"; then
    echo "$name: failed as it should: $(grep -m1 'Verdict:' "$work/proof/equiv.log" | sed 's/.*Verdict: //' | cut -c1-120)"
    grep -m1 "diagnosis: points that differ" "$work/proof/equiv.log" | sed 's/.*diagnosis: /  /' | cut -c1-200 || true
  else
    echo "$name: the proof ended without a difference found; see $work/proof.log"
    status=1
  fi
done
exit $status

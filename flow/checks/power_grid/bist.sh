#!/bin/bash
# Supply grid at each load of FOLDER/groups.txt (the BIST groups, and the workload
# where it is listed): solve, then judge as for the workload.
# Usage: bist.sh FOLDER [power_grid.py options]; DEF, the LEFs, SUPPLY and PLOT_PYTHON come from make,
# and RAIL_MAPS=1 adds a picture of each net's drop and current density in each load's folder.
set -uo pipefail

folder=$1
shift
here=$(dirname "$(readlink -f "$0")")

[ -s "$folder/groups.txt" ] || { echo "power grid bist: FAIL, no BIST groups in $folder/groups.txt"; exit 1; }
status=0
while read -r group power; do
  OUT="$folder/$group" POWER="$folder/$group.tsv" openroad -exit -no_splash -threads "${CHECK_THREADS:-2}" "$here/bist_solve.tcl" \
    > "$folder/$group.solve.log" 2>&1
  if ! grep -q "^BIST solve: .* instances" "$folder/$group.solve.log"; then
    tail -1 "$folder/$group.solve.log"
    echo "power grid bist-$group: FAIL, the solve stopped, see $folder/$group.solve.log"
    status=1
    continue
  fi
  label=$group
  [ "$group" = workload ] || label="bist-$group"
  maps=()
  [ -n "${RAIL_MAPS:-}" ] && maps=(--rail-maps "$folder/$group")
  "${PLOT_PYTHON:-python3}" "$here/power_grid.py" --label "$label" --ir "$folder/$group" --power-mw "$power" \
    --judge-drop --map "$folder/$group.png" --summary "$folder/$group.json" "${maps[@]}" "$@" \
    | tee "$folder/$group.rpt" || status=1
done < "$folder/groups.txt"
exit $status

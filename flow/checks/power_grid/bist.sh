#!/bin/bash
# Supply grid at each memory BIST group's power: solve, then judge as for the workload.
# Usage: bist.sh FOLDER [power_grid.py options]; DEF, the LEFs, SUPPLY and PLOT_PYTHON come from make.
set -uo pipefail

folder=$1
shift
here=$(dirname "$(readlink -f "$0")")

[ -s "$folder/groups.txt" ] || { echo "power grid bist: FAIL, no BIST groups in $folder/groups.txt"; exit 1; }
status=0
while read -r group power; do
  OUT="$folder/$group" POWER="$folder/$group.tsv" openroad -exit -no_splash "$here/bist_solve.tcl" \
    > "$folder/$group.solve.log" 2>&1
  if ! grep -q "^BIST solve: .* instances" "$folder/$group.solve.log"; then
    tail -1 "$folder/$group.solve.log"
    echo "power grid bist-$group: FAIL, the solve stopped, see $folder/$group.solve.log"
    status=1
    continue
  fi
  "${PLOT_PYTHON:-python3}" "$here/power_grid.py" --label "bist-$group" --ir "$folder/$group" --power-mw "$power" \
    --judge-drop --map "$folder/$group.png" "$@" | tee "$folder/$group.rpt" || status=1
done < "$folder/groups.txt"
exit $status

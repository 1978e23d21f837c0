#!/bin/bash
# Four-state simulation of a file list with the kit's cell models, timing checks off.
# Usage: tools/simulate.sh FILE_LIST TOP [PLUSARGS...]
set -euo pipefail

list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads "${CHECK_THREADS:-2}" -f "$list" --top "$top" "$@"

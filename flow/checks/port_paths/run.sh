#!/bin/bash
# Input to output port paths of a netlist in each mode.
# Usage: run.sh FOLDER NETLIST MODE=SDC[,SDC]...; TOP, STDCELL_SLOW_LIB and MACRO_SLOW_LIBS come from make.
set -uo pipefail

folder=$1
netlist=$2
shift 2
here=$(dirname "$(readlink -f "$0")")

stop() {
  echo "port paths: FAIL, $1"
  exit 1
}

[ $# -gt 0 ] || stop "no mode is given"
[ -n "${TOP:-}" ] || stop "TOP is not set"
[ -n "${STDCELL_SLOW_LIB:-}" ] || stop "STDCELL_SLOW_LIB is not set"
command -v sta > /dev/null || stop "sta is not installed"
mkdir -p "$folder"

failed=0
for mode_sdcs in "$@"; do
  mode=${mode_sdcs%%=*}
  sdcs=${mode_sdcs#*=}
  [ "$mode" != "$mode_sdcs" ] && [ -n "$sdcs" ] || stop "$mode_sdcs is not MODE=SDC"
  log=$folder/$mode.log

  NETLIST=$netlist MODE=$mode MODE_SDCS="${sdcs//,/ }" LIBS="$STDCELL_SLOW_LIB ${MACRO_SLOW_LIBS:-}" \
    sta -no_splash -exit "$here/port_paths.tcl" > "$log" 2>&1
  status=$?
  cat "$log"
  verdict=$(grep "^port paths $mode: \(PASS\|FAIL\)" "$log")
  if [ $status -eq 0 ] && [[ $verdict == *": PASS, "* ]]; then
    continue
  fi
  if [ -z "$verdict" ] || [[ $verdict == *": PASS, "* ]] || [ $status -eq 0 ]; then
    echo "port paths $mode: FAIL, the timer ended with status $status and verdict '$verdict', see $log"
  fi
  failed=$((failed + 1))
done

if [ $failed -ne 0 ]; then
  echo "port paths: FAIL in $failed of $# modes"
  exit 1
fi
echo "port paths: PASS in all $# modes"

#!/bin/sh
# Builds and runs the TAP's unit bench and exits 1 unless it passes.
# TAP_RTL=FILE runs the bench on another copy of the TAP.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top/unit_tap}
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tap_tb --Mdir "$out" -o tap_tb \
  tests/unit/tap/cells.sv \
  rtl/odc_sync.sv rtl/odc_clock_gate.sv rtl/odc_mbist.sv \
  ${TAP_RTL:-rtl/odc_tap.sv} tests/unit/tap/tap_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/tap_tb" | tee "$out/run.log"
grep -qx 'TEST PASS' "$out/run.log"
! grep -q 'ERROR\|TEST FAIL' "$out/run.log"

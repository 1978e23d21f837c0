#!/bin/sh
# Builds and runs the BIST sequencer's unit bench and exits 1 unless it passes.
# RTL_DIR=DIR takes the wrappers and sequencer from another release's RTL folder
# (relative to the root of this copy, or absolute), and MBIST_RTL=FILE takes
# another copy of the sequencer.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-rtl}
out=${OUT:-$root/build/top/unit_mbist}
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module mbist_tb --Mdir "$out" -o mbist_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/mbist/cells.sv \
  "$rtl/odc_pkg.sv" "$rtl/odc_sync.sv" "$rtl/odc_clock_gate.sv" "$rtl/odc_bist_collar.sv" \
  "$rtl/sram_2p_512x32.sv" "$rtl/sram_1p_256x32.sv" "$rtl/sram_1p_512x64.sv" \
  "${MBIST_RTL:-$rtl/odc_mbist.sv}" tests/unit/mbist/mbist_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/mbist_tb" | tee "$out/run.log"
grep -qx 'TEST PASS' "$out/run.log"
! grep -q 'ERROR\|TEST FAIL' "$out/run.log"

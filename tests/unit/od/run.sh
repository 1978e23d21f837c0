#!/bin/sh
# Builds and runs the overdrive unit testbench; exits 1 unless it passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OUT:-$root/build/units/od_tb}
mkdir -p "$out"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module od_tb --Mdir "$out" -o od_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tests/unit/od/sg13g2_slgcp_1.v \
  rtl/odc_pkg.sv rtl/odc_clock_gate.sv rtl/odc_bist_collar.sv rtl/sram_1p_256x32.sv \
  ${OD_RTL:-rtl/od_interp.sv rtl/od_table_access.sv rtl/odc_od.sv} \
  tests/unit/od/od_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
timeout 30 "$out/od_tb" | tee "$out/run.log"
grep -q '^TEST PASS$' "$out/run.log"

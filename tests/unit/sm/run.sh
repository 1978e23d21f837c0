#!/bin/sh
# Builds and runs the store manager testbench; exits 1 unless it passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OUT:-$root/build/units/sm_tb}
mkdir -p "$out"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sm_tb --Mdir "$out" -o sm_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/sm/sg13g2_slgcp_1.v \
  rtl/odc_pkg.sv rtl/odc_clock_gate.sv rtl/odc_bist_collar.sv rtl/sram_1p_512x64.sv \
  ${SM_RTL:-rtl/sm_write_stream.sv rtl/sm_pointers.sv rtl/odc_sm.sv} \
  tests/unit/sm/sm_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
timeout 30 "$out/sm_tb" | tee "$out/run.log"
grep -q '^TEST PASS$' "$out/run.log"

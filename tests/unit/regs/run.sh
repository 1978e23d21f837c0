#!/bin/sh
# Builds and runs the register unit testbench; exits 1 unless it passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/units/regs_tb}
mkdir -p "$out"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module regs_tb --Mdir "$out" -o regs_tb \
  tests/unit/regs/sg13g2_slgcp_1.v \
  rtl/odc_pkg.sv rtl/odc_clock_gate.sv \
  ${REGS_RTL:-rtl/regs_axi.sv rtl/regs_status.sv rtl/odc_regs.sv} \
  tests/unit/regs/regs_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
timeout 30 "$out/regs_tb" | tee "$out/run.log"
grep -q '^TEST PASS$' "$out/run.log"

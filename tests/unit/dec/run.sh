#!/bin/sh
# Builds the decoder unit testbench and runs it on the cases; exits 1 unless every run passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OUT:-$root/build/dec/unit}
mkdir -p "$out"
cd "$root"

for case in workload natural frames; do
  python3 tests/unit/dec/dec_vectors.py "tests/cases/$case" "$out/vectors/$case" > /dev/null
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module dec_tb --Mdir "$out/obj" -o dec_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tests/unit/dec/sg13g2_slgcp_1.v \
  rtl/odc_pkg.sv rtl/odc_clock_gate.sv rtl/odc_bist_collar.sv rtl/sram_2p_512x32.sv rtl/odc_linebuf.sv \
  ${DEC_RTL:-rtl/dec_fetch.sv rtl/dec_window.sv rtl/dec_parse.sv rtl/dec_group.sv rtl/dec_color.sv rtl/dec_fifo.sv rtl/odc_dec.sv} \
  tests/unit/dec/dec_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

status=0
run() {
  timeout 60 "$out/obj/dec_tb" "+test=$1" "+vectors=$out/vectors/$2" > "$out/$1_$2.log" 2>&1 || true
  if grep -q '^TEST PASS$' "$out/$1_$2.log" && ! grep -q '^ERROR' "$out/$1_$2.log"; then
    echo "PASS $1 $2: $(grep ' frames checked' "$out/$1_$2.log")"
  else
    echo "FAIL $1 $2 (see $out/$1_$2.log)"
    grep -m 5 -i 'error' "$out/$1_$2.log" || tail -5 "$out/$1_$2.log"
    status=1
  fi
}

run stream workload
run stream natural
run stall frames
run invalid workload
run starve workload
run late workload
run hold frames
exit $status

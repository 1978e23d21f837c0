#!/bin/sh
# Builds the encoder's unit bench and runs it on the model's cases; exits 1 unless every run passes.
# ENC_RTL="FILES" runs the bench on other copies of the encoder's files.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OUT:-$root/build/enc/unit}
mkdir -p "$out"
cd "$root"

rtl=${ENC_RTL:-"rtl/odc_linebuf.sv rtl/enc_framing.sv rtl/enc_color.sv rtl/enc_search.sv \
  rtl/enc_group.sv rtl/enc_code.sv rtl/enc_pack.sv rtl/enc_stream.sv rtl/odc_enc.sv"}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module enc_tb --Mdir "$out" -o enc_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tests/unit/enc/sg13g2_slgcp_1.sv \
  rtl/odc_pkg.sv rtl/odc_clock_gate.sv rtl/odc_bist_collar.sv rtl/sram_2p_512x32.sv \
  $rtl tests/unit/enc/enc_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# one run of a case: gaps and blanking in the input, back-pressure on the stream, errors
run() {
  name=$1
  run_name=$2
  shift 2
  cases=$root/tests/cases/$name
  work=$out/$run_name
  mkdir -p "$work"
  cp "$cases/input.hex" "$cases/memwr.hex" "$work/"

  # line reports {region, line, valid, start} and frame ends {region, total} from frames.txt
  awk '
    /^frame [0-9]+$/ { frame = $2 }
    /^  region / { region = $2 + 0 }
    /^  words / { printf "%06x\n", region * 8388608 + $2 > "'"$work"'/totals.hex" }
    /^ +[0-9]+ +[01] +[0-9]+ +[0-9a-f]+ +[0-9]+ +[0-9]+ +[0-9]+$/ {
      printf "%08x\n", region * 2147483648 + $1 * 2097152 + $2 * 1048576 + $3 > "'"$work"'/pointers.hex"
    }' "$cases/frames.txt"

  height=$(awk '$1 == "height" { print $2 }' "$cases/frames.txt")
  frames=$(awk '$1 == "frames" { print $2 }' "$cases/frames.txt")
  python3 tests/unit/enc/groups.py "$cases" "$height" "$frames" "$work/groups.hex"
  "$out/enc_tb" +case="$work" +height="$height" +frames="$frames" "$@" | tee "$work/run.log"
  grep -q '^TEST PASS' "$work/run.log"
}

status=0
run workload workload || status=1
run natural natural +gaps=1 +enable_at_sof=1 +seed=3 || status=1
run frames frames +stalls=1 +seed=5 || status=1
run reload reload +gaps=1 +stalls=1 +enable_at_sof=1 +seed=7 || status=1

# a 4,000-cycle write stall in frame 1 overflows the rate buffer; frames 2 and 3 must be exact
run frames overflow +hold_start=9000 +hold_cycles=4000 || status=1

# BIST holds the encoder in frame 1, line 1; the case then runs again from its start
run workload bist +hold_frame=1 +enable_at_sof=1 || status=1

# a misplaced sol in frame 1, line 2 aborts that frame
run natural abort +abort_frame=1 +abort_line=2 +gaps=1 +seed=11 || status=1
exit $status

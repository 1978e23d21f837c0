#!/bin/bash
# Register-by-register equivalence of two RTL copies of the block, each clock
# gate read as the enable of the registers it clocks, with scan_en at 0.
# Usage: tools/gate_equiv.sh FOLDER GOLDEN_RTL_FOLDER CANDIDATE_RTL_FOLDER FILE...
# FILE names are relative to each RTL folder; the libraries come from make's environment.
# EQUIV_BLACKBOX=MODULE compares that module's instances at their pins alone.
set -euo pipefail

folder=$1
golden=$2
candidate=$3
shift 3
root=$(pwd)

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
libs="$(readlink -f $STDCELL_SLOW_LIB)"
for lib in $MACRO_SLOW_LIBS; do libs="$libs $(readlink -f $lib)"; done
lib_flags=""
read_libs=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  read_libs="$read_libs read_liberty -lib $lib;"
done

# Each copy is written flat as word cells, its gated SRAM clock pins moved
# onto the gate's clock with the gate's enables on new outputs, and lowered
# to gate cells. An x of the RTL (an index past an array's end) is written as
# 0 in both copies, which keep such x at the same places.
for side in golden candidate; do
  source_folder=$golden
  [ $side = candidate ] && source_folder=$candidate
  files=""
  for file in "$@"; do files="$files $source_folder/$file"; done
  box_flags=""
  for module in ${EQUIV_BLACKBOX:-}; do box_flags="$box_flags --blackbox $module"; done
  gatesyn ref --top "$TOP" $lib_flags $box_flags --threads "$THREADS" --findings "$folder/in/${side}_findings.txt" \
    --json "$folder/$side.json" -o "$folder/$side.v" $files > "$folder/$side.log" 2>&1
  python3 "$root/flow/scripts/macro_clock_ports.py" --top "$TOP" "$folder/$side.json" "$folder/${side}_ports.json" \
    >> "$folder/$side.log"
  yosys -q -p "$read_libs read_json $folder/${side}_ports.json; hierarchy -top $TOP; rename -hide w:_*_; techmap; setundef -zero; \
    opt_clean; write_verilog -noattr -noexpr $folder/in/${side}_gates.v" > "$folder/${side}_lower.log" 2>&1
  tail -1 "$folder/$side.log"
done

cat > "$folder/job.yaml" <<EOT
input_paths:
  - ['in/golden_gates.v', 'in/golden.v.boxes']
  - ['in/candidate_gates.v', 'in/golden.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: strict
golden_x: free
fine_cells: both
clock_gates: as_enables
clock: ['clk', 'aclk', 'tck']
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
EOT
cp "$folder/golden.v.boxes" "$folder/in/golden.v.boxes"

cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -m1 "Verdict:" equiv.log || tail -5 equiv.log
if [ $status -ne 0 ]; then
  echo "gate-equiv: eqcheck ended with $status, which is no pass"
  exit 1
fi
echo "gate-equiv: EQUIVALENT, register by register"

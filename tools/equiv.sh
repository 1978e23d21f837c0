#!/bin/bash
# Equivalence of the stitched netlist with the RTL, in functional mode.
# Usage: tools/equiv.sh FOLDER NETLIST STAGES; the settings come from make's environment.
set -euo pipefail

folder=$1
netlist=$2
stages=$3
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
libs="$(readlink -f $STDCELL_SLOW_LIB)"
for lib in $MACRO_SLOW_LIBS; do libs="$libs $(readlink -f $lib)"; done

# reference without the scan outputs, which only the layout drives
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$TOP" $lib_flags --remove-port scan_out --threads "$THREADS" \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" "$folder/in/net.v" "$TOP" <<'EOF'
import re
import sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"output\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(target, "w").write(text)
EOF
# Where the layout copies clock gates (release 4.0), the copies are folded
# into their gates first, each checked to take its gate's inputs.
if [ -n "${EQUIV_GATE_COPIES:-}" ]; then
  python3 "$root/flow/scripts/fold_gate_copies.py" "$folder/in/net.v" "$EQUIV_GATE_COPIES"
fi
cp -r "$root/$stages" "$folder/in/stages"

# Where the RTL leaves a value open, the netlist may take either.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then golden_x=dont_care; fi

# the clocks, scan held in functional mode
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'aclk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
EOF

cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
if [ $status -ne 0 ]; then
  echo "equiv: eqcheck ended with $status, which is no pass"
  exit 1
fi

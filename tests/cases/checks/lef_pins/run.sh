#!/bin/bash
# A copy of the built LEF with one pin shape moved must fail the pin comparison.
# Usage: run.sh REFERENCE.lef BUILT.lef FOLDER
set -uo pipefail
reference=$1
built=$2
folder=$3
mkdir -p "$folder"
python3 - "$built" "$folder/moved_pin.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"PIN clk\b.*?RECT\s+(\S+)", text, re.S)
if match is None:
    sys.exit("no RECT in PIN clk")
value = float(match.group(1)) + 0.48
open(sys.argv[2], "w").write(text[:match.start(1)] + f"{value:g}" + text[match.end(1):])
PY
if flow/scripts/lef_pins_compare.py "$reference" "$folder/moved_pin.lef" > "$folder/moved_pin.log"; then
  echo "moved_pin: not caught"
  exit 1
fi
echo "moved_pin: failed as it should: $(cat "$folder/moved_pin.log")"

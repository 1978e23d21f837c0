#!/bin/bash
# Bad inputs for the folding of gate copies ahead of the equivalence check:
# a copy whose enable comes from another gate's, a copy without its gate, and
# a netlist without copies must each stop it; the netlist as built must pass.
# Usage: run.sh NETLIST CELL FOLDER
set -euo pipefail
netlist=$1
cell=$2
folder=$3
fold=flow/scripts/fold_gate_copies.py
rm -rf "$folder"
mkdir -p "$folder"
failures=0

cp "$netlist" "$folder/good.v"
if python3 "$fold" "$folder/good.v" "$cell" > "$folder/good.log" 2>&1; then
  echo "as built: passes ($(tail -1 "$folder/good.log"))"
else
  echo "as built: FAILS: $(tail -1 "$folder/good.log")"
  failures=$((failures + 1))
fi

# the first copy's enable taken from the first gate of another bank
python3 - "$netlist" "$folder/other_enable.v" "$cell" <<'PY'
import re
import sys
source, target, cell = sys.argv[1:]
text = open(source).read()
found = list(re.finditer(r"^\s*%s\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);" % re.escape(cell), text, re.M | re.S))
names = [m.group(1).strip().lstrip("\\") for m in found]
copy = next(m for m, n in zip(found, names) if re.search(r"_clone\d+$", n))
base = re.sub(r"_clone\d+$", "", copy.group(1).strip().lstrip("\\"))
other = next(m for m, n in zip(found, names) if not n.startswith(base) and "_clone" not in n)
enable = re.search(r"\.GATE\(\s*([^()]*?)\s*\)", other.group(2)).group(1)
body = re.sub(r"\.GATE\(\s*[^()]*?\s*\)", lambda m: ".GATE(%s)" % enable, copy.group(2), count=1)
text = text[:copy.start(2)] + body + text[copy.end(2):]
open(target, "w").write(text)
PY

# a copy whose gate is gone: the first copy renamed to a gate that does not exist
python3 - "$netlist" "$folder/no_gate.v" "$cell" <<'PY'
import re
import sys
source, target, cell = sys.argv[1:]
text = open(source).read()
text = re.sub(r"^(\s*%s\s+\S+?)_clone\d+ " % re.escape(cell), lambda m: m.group(1) + "_nogate_clone1 ",
              text, count=1, flags=re.M)
open(target, "w").write(text)
PY

# no copies at all: every copy's name ends otherwise
sed -E 's/_clone([0-9]+) /_part\1 /' "$netlist" > "$folder/no_copies.v"

for case in other_enable no_gate no_copies; do
  if python3 "$fold" "$folder/$case.v" "$cell" > "$folder/$case.log" 2>&1; then
    echo "$case: NOT caught"
    failures=$((failures + 1))
  else
    echo "$case: failed as it should ($(tail -1 "$folder/$case.log"))"
  fi
done
exit $((failures > 0))

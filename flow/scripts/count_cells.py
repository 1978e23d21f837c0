#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit, with buffers, ties and macros apart."""
import re
import sys
from collections import Counter

UNITS = ["u_enc", "u_dec", "u_od", "u_sm", "u_regs", "u_mbist", "u_tap", "u_clkrst"]
KINDS = ["registers", "logic", "buffers", "ties", "macros"]
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffers"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if re.match(r"sg13g2_(s?dfr|dl)", cell):
        return "registers"
    return "logic"


def main():
    netlist, top = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "odc"
    modules = {}
    for name, body in MODULE.findall(open(netlist).read()):
        modules[name.lstrip("\\")] = [(c.lstrip("\\"), i.lstrip("\\")) for c, i in INSTANCE.findall(body)
                                      if c not in KEYWORDS]
    counts = Counter()

    def walk(module, unit):
        for cell, name in modules[module]:
            here = unit or (name if name in UNITS else "top")
            if cell in modules:
                walk(cell, here)
            else:
                counts[here, kind_of(cell)] += 1

    walk(top, None)
    print(f"{'unit':10s} {'logic_cells':>11s} " + " ".join(f"{k:>9s}" for k in KINDS))
    total = Counter()
    for unit in UNITS + ["top"]:
        row = {k: counts[unit, k] for k in KINDS}
        total.update(row)
        print(f"{unit:10s} {row['registers'] + row['logic']:11d} " + " ".join(f"{row[k]:9d}" for k in KINDS))
    print(f"{'total':10s} {total['registers'] + total['logic']:11d} " + " ".join(f"{total[k]:9d}" for k in KINDS))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fold the copies of clock gates in a netlist back into their gates.

A copy is an instance of CELL named NAME_cloneN beside its gate NAME. Its
clock, enable and test enable must lead back through buffers and inverters
to the same nets as its gate's, with the same polarity; its clock output is then joined to its gate's and the copy is
removed, so that an equivalence check pairs every register with the RTL's
gate. Rewrites NETLIST in place and exits 1 on a copy whose inputs differ,
a copy without its gate, or a netlist without copies.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NAME = re.compile(r"\\\S+(?= )|[A-Za-z_][\w$]*(?:\[\d+\])?")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fold_gate_copies.py NETLIST CELL")
    path, cell = sys.argv[1:]
    text = open(path).read()
    driver, gates = {}, {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {port: net.strip() for port, net in PIN.findall(body)}
        if re.match(r"sg13g2_(buf|dlygate)", kind) and "X" in pins:
            driver[pins["X"]] = (pins.get("A"), 0)
        elif kind.startswith("sg13g2_inv_") and "Y" in pins:
            driver[pins["Y"]] = (pins.get("A"), 1)
        if kind == cell:
            gates[name.lstrip("\\")] = (match, pins)

    def root(net):
        seen = set()
        polarity = 0
        while net in driver and net not in seen:
            seen.add(net)
            net, inverted = driver[net]
            polarity ^= inverted
        return net, polarity

    drop, joins = [], {}
    for name, (match, pins) in gates.items():
        base = re.sub(r"_clone\d+$", "", name)
        if base == name:
            continue
        if base not in gates:
            sys.exit(f"gate copies: {name} has no gate {base}")
        original = gates[base][1]
        for port in ("CLK", "GATE", "SCE"):
            if root(pins.get(port)) != root(original.get(port)):
                sys.exit(f"gate copies: {name} {port} leads to {root(pins.get(port))}, "
                         f"its gate's to {root(original.get(port))}")
        joins[pins["GCLK"]] = original["GCLK"]
        drop.append(match)
    if not drop:
        sys.exit(f"gate copies: no copy of {cell} in {path}")
    for match in sorted(drop, key=lambda m: m.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    for net in joins:
        text, count = re.subn(r"^\s*wire\s+%s\s*;\n" % re.escape(net + (" " if net.startswith("\\") else "")),
                              "", text, count=1, flags=re.M)
        if not count:
            text = re.sub(r"^\s*wire\s+%s\s*;\n" % re.escape(net), "", text, count=1, flags=re.M)
    text = NAME.sub(lambda found: joins.get(found.group(0), found.group(0)), text)
    open(path, "w").write(text)
    print(f"gate copies folded into their gates: {len(drop)} of {len(gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())

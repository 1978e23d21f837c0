#!/usr/bin/env python3
"""Reset trees of a flat gate-level netlist: sinks, buffers and depth per root."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
RESET_PINS = ("RESET_B", "SET_B")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "endmodule")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(message):
    print(f"reset depth: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//.*", "", text)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    cells, ports = {}, set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            ports.add(net_name(statement.split()[-1]))
            continue
        if word in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"cannot parse the statement '{' '.join(statement.split())[:120]}'")
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        if not pins and match.group(3).strip():
            fail(f"cannot parse the pins of {match.group(2)}")
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-levels", type=int)
    args = parser.parse_args()
    cells, ports = read_netlist(args.netlist)

    # drivers of single nets
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and not net.startswith("{"):
                driver[net_name(net)] = name

    def back(net):
        chain = []
        while net in driver and BUFFER.match(cells[driver[net]][0]):
            name = driver[net]
            if name in chain or "A" not in cells[name][1]:
                fail(f"cannot trace through {name} ({cells[name][0]}) on the reset of a register")
            chain.append(name)
            net = net_name(cells[name][1]["A"])
        if net not in driver and net not in ports:
            fail(f"net {net} has no driver and is no port")
        return net, chain

    # every reset pin back to its root
    trees = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin in RESET_PINS:
            if pin in pins:
                net = net_name(pins[pin])
                if not net:
                    fail(f"{pin} of {name} is not connected")
                root, chain = back(net)
                trees[root].append((len(chain), name, chain))
    if not trees:
        fail("no register with a reset pin")

    def describe(root):
        if root in ports:
            return f"port {root}"
        name = driver[root]
        cell = cells[name][0]
        if cell.startswith("sg13g2_tie"):
            return f"tie cells ({cell})"
        sources = []
        for pin, net in sorted(cells[name][1].items()):
            if pin not in OUTPUTS:
                source, _ = back(net_name(net))
                sources.append(source if source in ports else f"{driver[source]}")
        return f"{name} ({cell.replace('sg13g2_', '')} of {', '.join(sources)})"

    # roots that are tie cells are merged, each tie is one register's or a few
    rows = defaultdict(lambda: {"sinks": [], "buffers": set(), "nets": set()})
    for root, sinks in trees.items():
        row = rows[describe(root)]
        row["sinks"] += sinks
        row["nets"].add(root)
        for _, _, chain in sinks:
            row["buffers"].update(chain)

    print(f"Reset trees of {args.netlist}\n")
    header = ("root", "sinks", "buffers", "deepest", "shallowest", "spread", "inverters on deepest")
    table = []
    for label, row in sorted(rows.items(), key=lambda item: -len(item[1]["sinks"])):
        depths = [depth for depth, _, _ in row["sinks"]]
        deepest = max(row["sinks"])
        inverters = sum("inv" in cells[name][0] for name in deepest[2])
        table.append((label, len(row["sinks"]), len(row["buffers"]), max(depths), min(depths),
                      max(depths) - min(depths), inverters))
    widths = [max(len(str(line[i])) for line in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(f"{line[0]:{widths[0]}s}" if i == 0 else f"{line[i]:>{widths[i]}}"
                        for i in range(len(header))))
    print(rule)

    unused = sorted(port for port in ports if re.search(r"rst|reset", port, re.I) and port not in trees)
    if unused:
        print(f"\nreset ports that reach no reset pin through buffers alone: {', '.join(unused)}")
    depth, register, chain = max(sink for row in rows.values() for sink in row["sinks"])
    print(f"deepest reset: {register}, {depth} buffers and inverters")
    if args.max_levels is None:
        return
    if depth > args.max_levels:
        over = sum(1 for row in rows.values() for sink in row["sinks"] if sink[0] > args.max_levels)
        print(f"reset depth: FAIL, {over} registers have more than {args.max_levels} levels, "
              f"worst {register} with {depth}:")
        root = net_name(cells[chain[-1]][1]["A"]) if chain else net_name(cells[register][1]["RESET_B"])
        print(f"    root {describe(root)}")
        for name in reversed(chain):
            print(f"    {name} ({cells[name][0]})")
        sys.exit(1)
    print(f"reset depth: PASS, every reset within {args.max_levels} levels")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Buffers and inverters of a routed layout by origin, by the net they serve and by unit."""
import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_enc", "u_dec", "u_od", "u_sm", "u_regs", "u_mbist", "u_tap", "u_clkrst"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)", re.M)

# Origins by the names that synthesis, the ECO plan and the layout stages give their cells
ORIGINS = [
    ("clock tree", r"(clkbuf|clone)_.*"),
    ("planned reset tree", r"reset_tree_\d+_\d+_\d+"),
    ("planned scan-enable tree", r"scan_enable_tree_\d+_\d+"),
    ("gate net tree buffers", r"\w+_gate_\w+_tree"),
    ("hold repair", r"hold\d+"),
    ("timing rebuffering", r"rebuffer\d+"),
    ("logic rebuilt by timing repair", r"remap\d+"),
    ("fanout repair", r"fanout\d+"),
    ("slew, capacitance and length repair", r"(load_slew|max_cap|wire)\d+"),
    ("ports", r"(input|output)\d+|\w+_port\d+|scan_out_buffer_\d+"),
    ("spares", r"spare_\d+_.*"),
    ("ECO, release 1.1", r"eco_\d+_"),
    ("ECO, release 1.2", r"eco2_\d+_"),
    ("synthesis", r"_\d+_|.*\$.*"),
]
NETS = ["clock", "reset", "scan enable", "tie", "high fanout", "other"]


def fail(message):
    print(f"buffer origins: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{row[0]:{widths[0]}s}" if i == 0 else f"{row[i]:>{widths[i]}}"
                        for i in range(len(header))))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the routed netlist, such as final.v")
    parser.add_argument("def_file", metavar="def", help="the routed DEF, such as final.def")
    parser.add_argument("--high-fanout", type=int, default=32,
                        help="loads behind a buffer tree from which its net counts as high fanout")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
        components = COMPONENT.findall(open(args.def_file).read())
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")

    ports = set(re.findall(r"^\s*output\s+(?:\[\S+\]\s+)?(\S+);", text, re.M))
    cells, driver, loads = {}, {}, defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = plain(name)
        cells[name] = cell
        for pin, nets in PIN.findall(body):
            for net in map(plain, nets.strip("{}").split(",")):
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
                    if pin == "A" and BUFFER.match(cell):
                        cells[name, "A"] = net
    buffers = [name for name, cell in cells.items() if isinstance(name, str) and BUFFER.match(cell)]
    if not buffers:
        fail(f"no buffer or inverter in {args.netlist}")
    # DEF escapes the brackets of names inside generate blocks
    placed = {plain(name).replace("\\[", "[").replace("\\]", "]"): (cell, status) for name, cell, status in components}
    missing = [name for name in buffers if name not in placed]
    if missing or len(placed) != sum(isinstance(name, str) for name in cells):
        fail(f"{args.def_file} and {args.netlist} hold other cells, such as {(missing or ['?'])[0]}")

    def origin(name):
        leaf = name.rsplit("/", 1)[-1]
        for label, pattern in ORIGINS:
            if re.fullmatch(pattern, leaf):
                return label
        return "unknown: " + leaf

    def root(name):
        net = cells[name, "A"]
        while net in driver and BUFFER.match(cells[driver[net]]):
            net = cells[driver[net], "A"]
        return net

    # loads behind each root, through buffers
    leaves = {}

    def reach(net, seen):
        found = []
        for load, pin in loads.get(net, []):
            if BUFFER.match(cells[load]) and load not in seen:
                seen.add(load)
                found += reach(outputs.get(load, ""), seen)
            elif not BUFFER.match(cells[load]):
                found.append((load, pin))
        return found

    outputs = {name: net for net, name in driver.items()}

    def tree_nets(net):
        nets = [net]
        for load, _ in loads.get(net, []):
            if BUFFER.match(cells[load]):
                nets += tree_nets(outputs.get(load, ""))
        return nets

    kinds, unit_of = {}, {}
    for name in buffers:
        start = root(name)
        if start not in leaves:
            leaves[start] = reach(start, set())
        pins = {pin for _, pin in leaves[start]}
        source = cells.get(driver.get(start), "")
        if origin(name) == "clock tree" or pins & {"CLK", "GATE"}:
            kinds[name] = "clock"
        elif "RESET_B" in pins:
            kinds[name] = "reset"
        elif "SCE" in pins:
            kinds[name] = "scan enable"
        elif source.startswith("sg13g2_tie"):
            kinds[name] = "tie"
        elif len(leaves[start]) >= args.high_fanout:
            kinds[name] = "high fanout"
        else:
            kinds[name] = "other"
        head = name.split("/", 1)[0]
        if head in UNITS:
            unit_of[name] = head
        else:
            mine = {load.split("/", 1)[0] for load, _ in reach(outputs.get(name, ""), set())}
            mine = {unit if unit in UNITS else "top" for unit in mine}
            if ports & {re.sub(r"\[\d+\]$", "", net) for net in tree_nets(outputs.get(name, ""))}:
                mine.add("top")
            unit_of[name] = mine.pop() if len(mine) == 1 else ("several units" if mine else "no load")

    # origins against the nets they serve
    counts = Counter((origin(name), kinds[name]) for name in buffers)
    labels = [label for label, _ in ORIGINS] + sorted({origin(n) for n in buffers} - {o for o, _ in ORIGINS})
    rows = [[label] + [str(counts[label, kind]) for kind in NETS] + [str(sum(counts[label, k] for k in NETS))]
            for label in labels if any(counts[label, kind] for kind in NETS)]
    rows.append(["total"] + [str(sum(counts[label, kind] for label in labels)) for kind in NETS]
                + [str(len(buffers))])
    print(f"Buffers and inverters of {args.netlist} by origin and by the net they serve\n")
    table(["origin"] + NETS + ["all"], rows)

    # inverter pairs
    inverters = [name for name in buffers if "inv" in cells[name]]
    series = [name for name in inverters if "inv" in cells.get(driver.get(cells[name, "A"]), "")]
    pairs = [name for name in series if len(loads[cells[name, "A"]]) == 1]
    open_ended = Counter(origin(name) for name in buffers if name not in outputs)
    print(f"\n{sum(open_ended.values())} buffers and inverters drive no net: "
          + ", ".join(f"{count} {label}" for label, count in open_ended.most_common()))
    print(f"{len(inverters)} inverters, {len(series)} of them driven by an inverter, "
          f"{len(pairs)} of these as pairs (the first inverter drives the second alone): "
          + ", ".join(f"{count} {label}" for label, count in Counter(origin(n) for n in pairs).most_common()))

    # units
    by_unit = Counter((unit_of[name], origin(name)) for name in buffers)
    units = UNITS + ["top", "several units", "no load"]
    short = ["clock tree", "planned reset tree", "hold repair", "timing rebuffering", "fanout repair",
             "slew, capacitance and length repair", "ports", "synthesis"]
    rows = []
    for unit in units:
        row = [by_unit[unit, label] for label in short]
        total = sum(by_unit[unit, label] for label in labels)
        rows.append([unit] + [str(value) for value in row] + [str(total - sum(row)), str(total)])
    print()
    table(["unit"] + short + ["other origins", "all"], rows)

    # placed cells of the DEF
    kind = Counter()
    for name, (cell, status) in placed.items():
        if status not in ("PLACED", "FIXED"):
            fail(f"{name} is {status}")
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            kind["fill"] += 1
        elif cell == "sg13g2_antennanp":
            kind["antenna diodes"] += 1
        elif cell.startswith("RM_"):
            kind["macros"] += 1
        elif cell.startswith("sg13g2_tie"):
            kind["ties"] += 1
        elif name.startswith("spare_"):
            kind["spares"] += 1
        elif BUFFER.match(cell):
            kind["buffers and inverters"] += 1
        else:
            kind["other logic and registers"] += 1
    print(f"\nPlaced cells of {args.def_file}\n")
    rows = [[label, str(kind[label])] for label in ["fill", "antenna diodes", "macros", "ties", "spares",
                                                    "buffers and inverters", "other logic and registers"]]
    rows.append(["all placed", str(len(placed))])
    table(["cells", "count"], rows)
    print(f"Buffers and inverters here leave out the {sum(counts['spares', kind] for kind in NETS)} "
          f"spare buffers and inverters, which the tables above include.")


if __name__ == "__main__":
    main()

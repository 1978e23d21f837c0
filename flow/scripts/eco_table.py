#!/usr/bin/env python3
"""Tables of a metal-only ECO for the specification: the spare cells it uses
and every net it changes, from the ECO stage's change report and the final DEF."""

import argparse
import re
import sys


def read_changes(path):
    used = []
    moves = []
    section = None
    for line in open(path):
        if line.startswith("spare cells used:"):
            section = "used"
            continue
        if line.startswith("pins moved:"):
            section = "moves"
            continue
        if not line.startswith("  "):
            section = None
            continue
        fields = line.split()
        if section == "used":
            used.append((fields[0], fields[1]))
        elif section == "moves":
            match = re.match(r"(\S+)/(\w+) (\S+) -> (\S+)$", line.strip())
            if not match:
                sys.exit(f"eco table: unread line in {path}: {line.strip()}")
            moves.append(match.groups())
    if not used or not moves:
        sys.exit(f"eco table: no spare cells or no moves in {path}")
    return used, moves


def read_places(path, names):
    places = {}
    wanted = set(names)
    units = None
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and (match.group(1) in wanted or match.group(1).startswith("u_regs/u_axi/")):
            places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if line.startswith("END COMPONENTS"):
            break
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the tables were made from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used, moves = read_changes(args.changes)
    places = read_places(args.def_file, [name for name, _ in used])
    slave = {name: xy for name, xy in places.items() if name.startswith("u_regs/u_axi/") and "$" in name}
    if not slave:
        sys.exit("eco table: no register of the slave in the DEF")

    lines = [f".. Written by make r31-eco-table (flow/scripts/eco_table.py) from {args.source}.", ""]

    # spare cells, with the distance to the nearest register of the slave
    rows = []
    for name, master in used:
        if name not in places:
            sys.exit(f"eco table: {name} is not placed in the DEF")
        x, y = places[name]
        nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in slave.values())
        group, kind = re.match(r"(spare_\d+)_(\w+)_\d+$", name).groups()
        output = [new for inst, pin, old, new in moves if inst == name and old == "-"]
        rows.append((name, master, group, f"{x:.1f}, {y:.1f}", f"{nearest:.0f}", output[0] if output else "-"))
    header = ("cell", "kind", "group", "place (um)", "to the slave (um)", "drives")
    lines += table(header, rows)
    lines.append("")

    # every net that gains or loses a pin
    nets = {}
    for inst, pin, old, new in moves:
        nets.setdefault(new, {"on": [], "off": []})["on"].append(f"{inst}/{pin}")
        if old != "-":
            nets.setdefault(old, {"on": [], "off": []})["off"].append(f"{inst}/{pin}")
    rows = []
    for net in sorted(nets):
        rows.append((net, " ".join(nets[net]["on"]) or "-", " ".join(nets[net]["off"]) or "-"))
    lines += table(("net", "pins connected", "pins taken off"), rows)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def table(header, rows):
    cells = [list(header)] + [["``%s``" % row[0]] + [str(value) for value in row[1:]] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip() for row in cells]
    return [rule, text[0], rule] + text[1:] + [rule]


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Table of the spare cell groups as placed, from the final DEF and the ECO's spare report."""
import argparse
import re
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="spare-table", help="the make target that writes the table")
    arguments = parser.parse_args()

    areas = {}
    for line in open(arguments.report):
        words = line.split()
        if len(words) == 4 and re.fullmatch(r"spare_\d+", words[0]):
            areas[words[0]] = words[1]
    if not areas:
        raise SystemExit(f"spare table: no groups in {arguments.report}")

    units = 1000
    groups = defaultdict(list)
    for line in open(arguments.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            groups[f"spare_{match.group(2)}"].append((match.group(3), int(match.group(4)) / units,
                                                     int(match.group(5)) / units))
    if set(groups) != set(areas):
        raise SystemExit("spare table: the DEF's groups differ from the report's")

    rows = []
    types = None
    for name in sorted(groups):
        cells = groups[name]
        xs = [cell[1] for cell in cells]
        ys = [cell[2] for cell in cells]
        kinds = sorted({cell[0] for cell in cells})
        types = types or kinds
        rows.append([name, areas[name], str(len(cells)), f"{min(xs):.0f} to {max(xs):.0f}",
                     f"{min(ys):.0f} to {max(ys):.0f}"])
    header = ["group", "placed for", "cells", "x (um)", "y (um)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.out, "w") as stream:
        stream.write(f".. Written by make {arguments.target} (flow/scripts/spare_table.py).\n\n")
        stream.write(f"Spare cell groups as placed, from {arguments.source}. Cells are the lower-left corners.\n\n")
        stream.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for row in rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        stream.write(rule + "\n")
    print(f"spare table: {len(rows)} groups")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Table of the clock arrivals at the port registers, from the reports of port_clocks.tcl."""

import argparse
import csv
import os
import sys

CORNERS = {"slow": "slow, 1.08 V, 125 C", "fast": "fast, 1.32 V, -40 C"}
COLUMNS = ["clock", "mode", "corner", "registers", "min_ns", "mean_ns", "max_ns", "skew_ns"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the commit and layout that the reports were made from")
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    rows = []
    for path in arguments.reports:
        if not os.path.isfile(path):
            print(f"port clocks table: FAIL, {path} is missing")
            return 1
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not reader.fieldnames or not set(COLUMNS) <= set(reader.fieldnames):
                print(f"port clocks table: FAIL, {path} lacks the columns {COLUMNS}")
                return 1
            found = list(reader)
        if not found:
            print(f"port clocks table: FAIL, {path} holds no clock")
            return 1
        rows += found

    order = {"clk": 0, "aclk": 1, "tck": 2, "func": 0, "bist": 1, "shift": 2, "slow": 0, "fast": 1}
    rows.sort(key=lambda row: (order.get(row["clock"], 9), order.get(row["mode"], 9), order.get(row["corner"], 9)))
    header = ["clock", "mode", "corner", "port registers", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)"]
    table = [header] + [[row["clock"], row["mode"], CORNERS.get(row["corner"], row["corner"]), row["registers"],
                         row["min_ns"], row["mean_ns"], row["max_ns"], row["skew_ns"]] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    lines = [f".. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).",
             "",
             f"Clock insertion delay from the clock port to the port registers, from {arguments.source}.",
             "",
             rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
             rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table[1:]]
    lines += [rule]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

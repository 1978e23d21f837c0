#!/usr/bin/env python3
"""Setup slack of the placed block by unit: worst path and failing endpoints, from the stage's reports."""
import re
import sys
from collections import defaultdict

UNITS = ["u_enc", "u_dec", "u_od", "u_sm", "u_regs", "u_mbist", "u_tap", "u_clkrst"]


def unit_of(name):
    head = name.split("/", 1)[0]
    return head if head in UNITS else "top"


def main():
    folder = sys.argv[1]
    failing = defaultdict(int)
    ends = defaultdict(int)
    group = ""
    for line in open(f"{folder}/setup_ends.rpt"):
        if line.startswith("max_delay/setup group"):
            group = line.split()[-1]
        match = re.match(r"^(\S+)\s.*\s(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match and group != "asynchronous":
            unit = unit_of(match.group(1))
            ends[unit] += 1
            failing[unit] += match.group(3) == "VIOLATED"
    print(f"{'unit':9s} {'worst ns':>9s} {'failing':>8s}  worst path")
    for unit in UNITS:
        text = open(f"{folder}/setup_{unit}.rpt").read()
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack", text, re.M)
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        path = f"{start.group(1)} -> {end.group(1)}" if start and end else "none"
        worst = slack.group(1) if slack else "-"
        print(f"{unit:9s} {worst:>9s} {failing[unit]:8d}  {path}")


if __name__ == "__main__":
    main()

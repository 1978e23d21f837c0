#!/usr/bin/env python3
"""Final setup and hold slack of the flow against the sign-off command's, per mode and corner."""
import argparse
import json
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = [("slow_1p08V_125C", "slow"), ("fast_1p32V_m40C", "fast"), ("typ_1p20V_25C", "typ")]


def fail(message):
    print(f"slack table: FAIL, {message}")
    sys.exit(1)


def flow_slacks(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    if "final:" not in lines:
        fail(f"{log} has no final slack table")
    slacks = {}
    for line in lines[lines.index("final:") + 1:]:
        match = re.fullmatch(r"\s+(\w+)_(slow|fast|typ)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line)
        if match:
            slacks[match.group(1), match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif not re.fullmatch(r"\s+scene\s+setup\s+hold", line):
            break
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_log", help="the final stage's log, such as build/odc_eco2/logs/7_5_final.log")
    parser.add_argument("report", help="the sign-off command's report.json")
    args = parser.parse_args()

    flow = flow_slacks(args.final_log)
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {args.report}: {error}")

    rows = []
    for mode in MODES:
        for corner, scene in CORNERS:
            row = [mode, corner]
            # a flow that times no typical corner leaves that row's cells blank
            if scene == "typ" and not any(key[1] == "typ" for key in flow):
                scene = None
            if scene and (mode, scene) not in flow:
                fail(f"scene {mode}_{scene} is missing from {args.final_log}")
            for index, check in enumerate(["setup", "hold"]):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"figure {key} is missing from {args.report}")
                signoff = figures[key]
                if scene:
                    ours = flow[mode, scene][index]
                    row += [f"{ours:+.3f}", f"{signoff:+.3f}", f"{(signoff - ours) * 1000:+.0f}"]
                else:
                    row += ["", f"{signoff:+.3f}", ""]
            rows.append(row)

    header = ["mode", "corner", "setup, flow", "setup, sign-off", "difference (ps)",
              "hold, flow", "hold, sign-off", "difference (ps)"]
    widths = [max(len(line[i]) for line in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{text:{width}s}" if i < 2 else f"{text:>{width}s}"
                        for i, (text, width) in enumerate(zip(row, widths))))
    print(rule)
    print("Slacks in ns. Where the flow times no typical corner its cells are blank. A\n"
          "difference is the sign-off command's slack less the flow's.")


if __name__ == "__main__":
    main()

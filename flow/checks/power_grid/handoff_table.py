#!/usr/bin/env python3
"""Tables of the supply taps and of each load's drop and current density, from the grid summaries."""

import argparse
import json
import os
import sys

GROUPS = {"workload": "peak workload",
          "u_enc": "BIST group A (encoder), estimate",
          "u_dec": "BIST group B (decoder), estimate",
          "u_od+u_sm": "BIST group C (tables and pointers), estimate"}


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(text.ljust(width) for text, width in zip(values, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(values) for values in cells[1:]] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", required=True, help="folder of groups.txt and a summary for each load")
    parser.add_argument("--source", required=True, help="the commit and layout that the solutions were made from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    manifest = os.path.join(arguments.loads, "groups.txt")
    if not os.path.isfile(manifest):
        print(f"power tables: FAIL, {manifest} is missing")
        return 1
    loads = {}
    for line in open(manifest):
        group = line.split("\t")[0]
        path = os.path.join(arguments.loads, f"{group}.json")
        if not os.path.isfile(path):
            print(f"power tables: FAIL, {path} is missing")
            return 1
        loads[group] = json.load(open(path))
    if "workload" not in loads:
        print(f"power tables: FAIL, {manifest} lists no workload")
        return 1

    workload = loads["workload"]
    scale = workload["scale"]
    limit_mv = workload["drop_limit_pct"] / 100 * workload["supply_v"] * 1e3
    nets = list(workload["nets"])
    bist = [group for group in loads if group != "workload"]
    lines = [".. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).", ""]

    lines += [f"Supply taps at {scale:g} times the peak workload's power ({scale:g} x {workload['power_mw']:.1f} mW = "
              f"{scale * workload['power_mw']:.1f} mW), from {arguments.source}. The share left to the chip is "
              f"{workload['drop_limit_pct']:g}% of {workload['supply_v']:g} V ({limit_mv:.1f} mV) less the block's "
              "own worst drop on that rail at the same power.", ""]
    rows = []
    for net in nets:
        left = limit_mv - workload["nets"][net]["drop_mv"]
        for tap in workload["nets"][net]["taps"]:
            rows.append([net, tap["name"], f"{tap['x']:.2f}", f"{tap['y']:.2f}", tap["layer"], f"{tap['width']:.1f}",
                         f"{tap['current_ma']:.1f}", f"{left:.1f}",
                         f"{100 * left / (workload['supply_v'] * 1e3):.2f}"])
    lines += table(["rail", "tap", "x (um)", "y (um)", "layer", "width (um)", "current (mA)",
                    "left to chip (mV)", "left to chip (%)"], rows)

    lines += [f"Drop and current density of each load at {scale:g} times its power. The BIST rows are estimates "
              "from the SRAM Liberty models.", ""]
    rows = []
    for group, load in loads.items():
        row = [GROUPS.get(group, group), f"{load['power_mw']:.1f}", f"{scale * load['power_mw']:.1f}"]
        for net in nets:
            row.append(f"{load['nets'][net]['drop_mv']:.2f} ({load['nets'][net]['drop_pct']:.2f}%)")
        row.append(f"{limit_mv - max(load['nets'][net]['drop_mv'] for net in nets):.1f}")
        worst_net = max(nets, key=lambda net: load["nets"][net]["worst_use_pct"])
        worst = load["nets"][worst_net]
        row.append(f"{worst['worst_use_pct']:.0f}% ({worst_net} {worst['worst_layer']})")
        rows.append(row)
    lines += table(["load", "power (mW)", f"x {scale:g} (mW)"] + [f"{net} drop (mV)" for net in nets]
                   + ["left to chip (mV)", "worst wire or via (of 70% of limit)"], rows)

    if bist:
        lines += [f"Tap currents (mA) at {scale:g} times each BIST group's power, estimated from the SRAM Liberty "
                  "models.", ""]
        rows = []
        for net in nets:
            for number, tap in enumerate(workload["nets"][net]["taps"]):
                row = [net, tap["name"]]
                for group in bist:
                    other = loads[group]["nets"][net]["taps"][number]
                    if other["name"] != tap["name"]:
                        print(f"power tables: FAIL, {group} has tap {other['name']} where the workload has {tap['name']}")
                        return 1
                    row.append(f"{other['current_ma']:.1f}")
                rows.append(row)
        lines += table(["rail", "tap"] + [GROUPS.get(group, group).split(" (")[0].replace("BIST group", "group")
                                          for group in bist], rows)

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

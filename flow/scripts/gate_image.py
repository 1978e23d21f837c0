#!/usr/bin/env python3
"""Picture of the clock gates with their banks, and of the scan-enable and reset trees, over the outline and macros."""
import argparse
import re
from collections import defaultdict

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import LineCollection, PatchCollection  # noqa: E402
from matplotlib.lines import Line2D  # noqa: E402
from matplotlib.patches import Polygon, Rectangle  # noqa: E402

PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
UNIT_GATE = re.compile(r"(^|/)u_(core_)?clock_gate/[^/]+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
TIE = re.compile(r"sg13g2_tie(hi|lo)\w*")
REGISTER_CLOCK_PINS = ("CLK", "GATE_N")


def fail(message):
    raise SystemExit(f"gate image: {message}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no macro sizes in {' '.join(lefs)}")
    return sizes


def read_def(path):
    units, die, components, nets = 1000, None, {}, {}
    section = net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [number / units for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and (match := PLACE.search(line)):
                components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                        match.group(3))
            elif section == "NETS":
                # connections come first in a net, and end at its first option or at its semicolon
                if words[0] == "-":
                    net, line = words[1], line.split(words[1], 1)[1]
                    nets[net] = []
                if net is not None:
                    head = re.split(r"\s[+;]", line)[0]
                    nets[net].extend(CONNECTION.findall(head))
                    net = net if head == line else None
    if die is None or not nets:
        fail(f"no DIEAREA or no NETS in {path}")
    return die, components, nets


def convex_hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points
    cross = lambda o, a, b: (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])
    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, nets = read_def(arguments.def_path)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[instance, pin] = net
    center = lambda name: components[name][1:3]

    gates = sorted(name for name, component in components.items() if component[0] == arguments.gate_cell)
    if not gates:
        fail(f"no {arguments.gate_cell} in {arguments.def_path}")

    # each gate's registers, through the buffers and inverters of its tree
    banks = {}
    for gate in gates:
        found, queue, seen = [], [pin_net.get((gate, "GCLK"))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                master = components.get(instance, ("PIN",))[0]
                if PASS_THROUGH.fullmatch(master) and pin == "A":
                    queue += [pin_net.get((instance, output)) for output in ("X", "Y")]
                elif pin in REGISTER_CLOCK_PINS and master != arguments.gate_cell:
                    found.append(instance)
        banks[gate] = found

    # free registers: the rest of the clocked ones, spares with tied clocks left out
    gated = {register for registers in banks.values() for register in registers}
    free = []
    for (instance, pin), net in pin_net.items():
        if pin not in REGISTER_CLOCK_PINS or instance in gated or instance not in components:
            continue
        if components[instance][0] == arguments.gate_cell:
            continue
        drivers = [components.get(other, ("PIN",))[0] for other, other_pin in nets[net]
                   if other_pin in ("X", "Y", "L_HI", "L_LO")]
        if not any(TIE.fullmatch(master) for master in drivers):
            free.append(instance)

    unit_gates = [gate for gate in gates if UNIT_GATE.search(gate)]
    bank_gates = [gate for gate in gates if not UNIT_GATE.search(gate)]
    scan_buffers = [name for name in components if name.startswith("scan_enable_tree_")]
    reset_buffers = [name for name in components if name.startswith("reset_tree_")]

    # the die takes four fifths of the width, and the legend stands right of it
    figure, axes = plt.subplots(figsize=(9, 7.2 * (die[3] - die[1]) / (die[2] - die[0]) / 0.8), dpi=100)
    figure.subplots_adjust(left=0.07, right=0.78, bottom=0.09, top=0.88)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    macros = [Rectangle((x, y), *(sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]))
              for master, x, y, orient in components.values() if master in sizes]
    axes.add_collection(PatchCollection(macros, facecolor="#f2f2f2", edgecolor="#909090", linewidths=0.8))

    # unit-gate and free registers under everything else
    unit_registers = [center(register) for gate in unit_gates for register in banks[gate]]
    axes.scatter([p[0] for p in unit_registers], [p[1] for p in unit_registers], s=2, c="#b4b4b4", linewidths=0,
                 zorder=2)
    axes.scatter([center(name)[0] for name in free], [center(name)[1] for name in free], s=4, c="#303030",
                 marker="x", linewidths=0.5, zorder=3)

    # banks in the colour of their unit
    palette = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b", "#e377c2", "#17becf"]
    units = sorted({gate.split("/")[0] for gate in gates})
    colour = {unit: palette[index % len(palette)] for index, unit in enumerate(units)}
    hulls, hull_colours, lines, line_colours, bank_points, bank_colours = [], [], [], [], [], []
    for gate in bank_gates:
        unit_colour = colour[gate.split("/")[0]]
        points = [center(register) for register in banks[gate]]
        if len(set(points)) >= 3:
            hulls.append(Polygon(convex_hull(points), closed=True))
            hull_colours.append(unit_colour)
        lines += [[center(gate), point] for point in points]
        line_colours += [unit_colour] * len(points)
        bank_points += points
        bank_colours += [unit_colour] * len(points)
    axes.add_collection(PatchCollection(hulls, facecolors=hull_colours, edgecolors=hull_colours, alpha=0.18,
                                        linewidths=0.5, zorder=4))
    axes.add_collection(LineCollection(lines, colors=line_colours, linewidths=0.3, alpha=0.6, zorder=5))
    axes.scatter([p[0] for p in bank_points], [p[1] for p in bank_points], s=2, c=bank_colours, linewidths=0,
                 zorder=6)
    axes.scatter([center(gate)[0] for gate in bank_gates], [center(gate)[1] for gate in bank_gates], s=10,
                 marker="D", c=[colour[gate.split("/")[0]] for gate in bank_gates], edgecolors="black",
                 linewidths=0.4, zorder=8)
    axes.scatter([center(gate)[0] for gate in unit_gates], [center(gate)[1] for gate in unit_gates], s=60,
                 marker="s", c=[colour[gate.split("/")[0]] for gate in unit_gates], edgecolors="black",
                 linewidths=0.8, zorder=9)

    # planned trees
    for names, marker, tree_colour in ((reset_buffers, "o", "#808080"), (scan_buffers, "^", "#e6a000")):
        axes.scatter([center(name)[0] for name in names], [center(name)[1] for name in names], s=6, marker=marker,
                     facecolors="none", edgecolors=tree_colour, linewidths=0.5, zorder=7)

    handles = [Rectangle((0, 0), 1, 1, facecolor=colour[unit], edgecolor="none", label=unit) for unit in units]
    handles += [Line2D([], [], color="white", marker="D", markerfacecolor="#808080", markeredgecolor="black",
                       markersize=5, label="bank gate and its bank"),
                Line2D([], [], color="white", marker="s", markerfacecolor="#808080", markeredgecolor="black",
                       markersize=7, label="unit gate"),
                Line2D([], [], color="white", marker="o", markerfacecolor="#b4b4b4", markeredgecolor="none",
                       markersize=4, label="unit-gate register"),
                Line2D([], [], color="#303030", marker="x", linewidth=0, markersize=4, label="free register"),
                Line2D([], [], color="#e6a000", marker="^", markerfacecolor="none", linewidth=0, markersize=5,
                       label="scan-enable tree buffer"),
                Line2D([], [], color="#808080", marker="o", markerfacecolor="none", linewidth=0, markersize=4,
                       label="reset tree buffer"),
                Rectangle((0, 0), 1, 1, facecolor="#f2f2f2", edgecolor="#909090", label="SRAM macro")]

    bank_registers = sum(len(banks[gate]) for gate in bank_gates)
    summary = [f"{len(bank_gates):,} bank gates over {bank_registers:,} registers, "
               f"{len(unit_gates)} unit gates over {len(unit_registers):,}, {len(free):,} free registers",
               f"scan-enable tree {len(scan_buffers):,} buffers, reset trees {len(reset_buffers):,} buffers"]
    axes.set(xlim=(die[0], die[2]), ylim=(die[1], die[3]), aspect="equal", xlabel="um")
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1), fontsize=7.5, frameon=False)
    axes.set_title(f"{arguments.title}\n" + "\n".join(summary), fontsize=9)
    figure.text(0.01, 0.005, f"From {arguments.def_path}", fontsize=7, color="#606060")
    figure.savefig(arguments.out)
    print(f"gate image: {'; '.join(summary)}; {len(macros)} macros")


if __name__ == "__main__":
    main()

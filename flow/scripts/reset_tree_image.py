#!/usr/bin/env python3
"""Picture of the planned reset trees and the spare groups, over the block's outline and macros."""
import argparse
import re
from collections import defaultdict

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import LineCollection, PatchCollection  # noqa: E402
from matplotlib.lines import Line2D  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

TREE = re.compile(r"reset_tree_(\d+)_(\d+)_\d+")
SPARE = re.compile(r"spare_(\d+)_")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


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
        raise SystemExit(f"reset tree image: no DIEAREA or no NETS in {path}")
    return die, components, nets


def root_name(buffer, inputs, nets, components):
    # back from the top buffer's input through plain buffers to a port or a logic cell,
    # counting the buffers passed on the way (a port buffer)
    for passed in range(20):
        pins = nets.get(inputs.get(buffer), [])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        drivers = [instance for instance, pin in pins if pin in ("X", "Y") and instance in components]
        if ports or not drivers:
            return (ports[0], "port", passed) if ports else (None, None, passed)
        if not components[drivers[0]][0].startswith("sg13g2_buf_"):
            return "core reset", "synchronizer gate", passed
        buffer = drivers[0]
    return None, None, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, nets = read_def(arguments.def_path)

    # tree buffers by tree and level, and lines to their loads
    levels = {name: tuple(map(int, TREE.fullmatch(name).groups())) for name in components if TREE.fullmatch(name)}
    if not levels:
        raise SystemExit(f"reset tree image: no reset tree buffers in {arguments.def_path}")
    registers, branches, leaves = defaultdict(set), defaultdict(list), []
    for name, (tree, level) in levels.items():
        x, y = components[name][1:3]
        for instance, pin in [pin for pin in nets.get(f"{name}_n", []) if pin[0] != name]:
            if level == 1 and pin == "RESET_B":
                registers[tree].add(instance)
                leaves.append([(x, y), components[instance][1:3]])
            elif levels.get(instance) == (tree, level - 1) and pin == "A":
                branches[level].append([(x, y), components[instance][1:3]])
            else:
                raise SystemExit(f"reset tree image: {name} drives {instance} {pin}, which is not in its tree")

    inputs = {instance: net for net, pins in nets.items() for instance, pin in pins if pin == "A"}
    labels, trees = {}, []
    for tree in sorted({tree for tree, _ in levels.values()}, reverse=True):
        buffers = [name for name, (number, _) in levels.items() if number == tree]
        depth = max(levels[name][1] for name in buffers)
        root = min(name for name in buffers if levels[name][1] == depth)
        label, source, passed = root_name(root, inputs, nets, components)
        if label is None:
            raise SystemExit(f"reset tree image: no port or logic cell drives {root}")
        labels[tree] = label
        # the tree's levels include its root buffer, and a port buffer comes on top
        count = f"{len(buffers):,} buffers in {depth} levels (root buffer included)"
        if passed:
            count = f"{len(buffers) + passed:,} buffers ({passed} port buffer, then {len(buffers):,} in {depth} levels " \
                    f"with the root buffer)"
        trees.append(f"{label}: {count}, depth {depth + passed} from the {source}, {len(registers[tree]):,} registers")

    # spare groups: cells and ties by group
    groups = defaultdict(list)
    for name, (_, x, y, _) in components.items():
        if SPARE.match(name):
            groups[int(SPARE.match(name).group(1))].append((x, y, "_tie_" in name))
    ties = [sum(tie for *_, tie in members) for members in groups.values()]
    logic = [len(members) - count for members, count in zip(groups.values(), ties)]
    spread = lambda counts: f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
    spares = f"{len(groups)} spare groups of {spread(logic)} cells and {spread(ties)} ties"

    # the die takes three quarters of the width, and the legend stands right of it
    figure, axes = plt.subplots(figsize=(10, 7.5 * (die[3] - die[1]) / (die[2] - die[0]) / 0.8), dpi=100)
    figure.subplots_adjust(left=0.06, right=0.81, bottom=0.09, top=0.86)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    macros = [Rectangle((x, y), *(sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]))
              for master, x, y, orient in components.values() if master in sizes]
    axes.add_collection(PatchCollection(macros, facecolor="none", edgecolor="#909090", linewidths=0.8))

    palette = ["#1f77b4", "#9467bd", "#ff7f0e", "#d62728", "#3b3b3b", "#e377c2", "#8c564b"]
    colour = lambda level: palette[(level - 1) % len(palette)]
    axes.add_collection(LineCollection(leaves, colors="#8c8c8c", linewidths=0.3, alpha=0.6, zorder=2))
    for level, lines in branches.items():
        axes.add_collection(LineCollection(lines, colors=[colour(level)], linewidths=0.4 + 0.3 * level, zorder=3))
    handles = [Line2D([], [], color="#8c8c8c", linewidth=0.8, label="level 1 to registers")]
    handles += [Line2D([], [], color=colour(level), marker="o", linewidth=0, label=f"level {level}")
                for level in sorted({level for _, level in levels.values()})]
    for tree, label in labels.items():
        marker, edge = ("o", "none") if label == "core reset" else ("^", "black")
        points = sorted((level, *components[name][1:3]) for name, (number, level) in levels.items() if number == tree)
        axes.scatter([p[1] for p in points], [p[2] for p in points], s=[4 + 3 * p[0] for p in points], marker=marker,
                     c=[colour(p[0]) for p in points], edgecolors=edge, linewidths=0.5, zorder=5)
        handles.append(Line2D([], [], color="black", marker=marker, linewidth=0, label=f"{label} tree"))

    boxes = []
    for number, cells in sorted(groups.items()):
        xs, ys = [cell[0] for cell in cells], [cell[1] for cell in cells]
        box_width, box_height = max(max(xs) - min(xs) + 20, 64), max(max(ys) - min(ys) + 16, 40)
        x, y = (min(xs) + max(xs)) / 2 + 5, (min(ys) + max(ys)) / 2 + 2
        boxes.append(Rectangle((x - box_width / 2, y - box_height / 2), box_width, box_height))
        # a group that overlaps one drawn before has its number moved off that group's box
        text_colour = "white"
        for other in boxes[:-1]:
            other_x, other_y = other.get_x() + other.get_width() / 2, other.get_y() + other.get_height() / 2
            if abs(x - other_x) < 64 and abs(y - other_y) < 40:
                y, text_colour = other_y + (46 if y > other_y else -46), "#006a2e"
        axes.text(x, y, f"{number:02d}", fontsize=6.5, color=text_colour, weight="bold", ha="center", va="center",
                  zorder=12)
    axes.add_collection(PatchCollection(boxes, facecolor="#20c060", edgecolor="#006a2e", alpha=0.8, zorder=11))
    handles += [Rectangle((0, 0), 1, 1, facecolor="#20c060", edgecolor="#006a2e", label="spare group"),
                Rectangle((0, 0), 1, 1, facecolor="none", edgecolor="#909090", label="SRAM macro")]

    axes.set(xlim=(die[0], die[2]), ylim=(die[1], die[3]), aspect="equal", xlabel="um")
    axes.legend(handles=handles, loc="upper left", bbox_to_anchor=(1.01, 1), fontsize=8, frameon=False, markerscale=0.7)
    axes.set_title(f"{arguments.title}\n" + "\n".join(trees) + f"\n{spares}", fontsize=9)
    figure.text(0.01, 0.005, f"From {arguments.def_path}", fontsize=7, color="#606060")
    figure.savefig(arguments.out)
    print(f"reset tree image: {'; '.join(trees)}; {spares}; {len(macros)} macros")


if __name__ == "__main__":
    main()

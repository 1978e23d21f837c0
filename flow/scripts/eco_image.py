#!/usr/bin/env python3
"""Picture of an ECO: the nets that it routed again, its added cells and the
spare groups, over the block's outline and macros."""
import argparse
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import LineCollection, PatchCollection  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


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


def read_def(path, wanted):
    units, die, components, segments = 1000, None, {}, []
    section = None
    net = None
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
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                            match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if net not in wanted:
                    continue
                if "ROUTED" in words or "NEW" in words:
                    previous = None
                    for x, y in POINT.findall(line):
                        x = previous[0] if x == "*" else int(x) / units
                        y = previous[1] if y == "*" else int(y) / units
                        if previous is not None and (x, y) != previous:
                            segments.append([previous, (x, y)])
                        previous = (x, y)
    if die is None:
        raise SystemExit(f"eco image: no DIEAREA in {path}")
    return die, components, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--spare-label", default="spare cells and their ties")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw this part of the die alone, in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = set(open(arguments.nets).read().split())
    added = open(arguments.added).read().split()
    sizes = macro_sizes(arguments.lef)
    die, components, segments = read_def(arguments.def_path, wanted)
    missing = [name for name in added if name not in components]
    if missing:
        raise SystemExit(f"eco image: {len(missing)} added cells are not in the DEF, such as {missing[0]}")

    frame = arguments.window or die
    figure, axes = plt.subplots(figsize=(12, 12 * (frame[3] - frame[1]) / (frame[2] - frame[0]) + 0.6), dpi=100)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    macros = []
    for master, x, y, orient in components.values():
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append(Rectangle((x, y), width, height))
    axes.add_collection(PatchCollection(macros, facecolor="#d8d8d8", edgecolor="#909090"))
    axes.add_collection(LineCollection(segments, colors="#f08c00", linewidths=0.4, label="nets new or rewired"))

    # The added list also holds registers that the edit stage made anew under their old names, so
    # these are counted as added or remade. Nets that the ECO removed are not in the DEF.
    cells = [components[name] for name in added if not name.startswith("spare_")]
    spares = [components[name] for name in added if name.startswith("spare_")]
    ties = sum("_tie_" in name for name in added if name.startswith("spare_"))
    axes.scatter([c[1] for c in cells], [c[2] for c in cells], s=3, color="#d62728", label="cells added or remade",
                 zorder=3)
    axes.scatter([c[1] for c in spares], [c[2] for c in spares], s=6, marker="s", color="#1f5fd6",
                 label=arguments.spare_label, zorder=4)
    window = arguments.window or die
    axes.set_xlim(window[0], window[2])
    axes.set_ylim(window[1], window[3])
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    axes.legend(loc="upper right", markerscale=3)
    axes.set_title(f"{arguments.title}: {len(cells):,} cells added or remade, {len(spares) - ties:,} spare cells "
                   f"and {ties:,} ties, {len(wanted):,} nets new or rewired")
    figure.tight_layout()
    figure.savefig(arguments.out)
    print(f"eco image: {len(cells)} cells added or remade, {len(spares) - ties} spare cells, {ties} ties, "
          f"{len(wanted)} nets new or rewired, {len(segments)} wire segments")


if __name__ == "__main__":
    main()

#!/usr/bin/python3
"""Electromigration, drop and tap currents of the supply grid at a scaled power."""

import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict

BUCKET = 20.0
TOLERANCE = 0.005
VIA_REACH = 3.0
PIN_REACH = 2.0
TILE = 10.0


class CheckError(Exception):
    pass


# technology

def read_tech(path):
    """Routing and cut layers from bottom to top, each with its DC current limit."""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current and words[0] == "TYPE":
                current["type"] = words[1]
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(current)
            elif current and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"cannot read the current limit of {current['name']}: {line.strip()}")
                current["limit"] = float(words[2])
            elif current and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                current = None
    if not layers:
        raise CheckError(f"no routing layer in {path}")
    return layers


# geometry

class Index:
    """Rectangles in buckets of BUCKET um, by layer."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, layer, rect, item=None):
        number = len(self.items)
        self.items.append((rect, item))
        x0, y0, x1, y1 = rect
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[(layer, i, j)].append(number)

    def near(self, layer, x, y, reach=0.0):
        numbers = set()
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                numbers.update(self.buckets.get((layer, i, j), ()))
        return [self.items[number] for number in numbers]


def inside(rect, x, y, margin=TOLERANCE):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def distance(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


def read_geometry(path):
    geometry = {"die": None, "metal": defaultdict(Index), "vias": defaultdict(Index), "taps": defaultdict(list),
                "macros": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "die":
                    geometry["die"] = tuple(map(float, fields[1:5]))
                elif fields[0] in ("wire", "pad"):
                    net, layer = fields[1], fields[2]
                    geometry["metal"][net].add(layer, tuple(map(float, fields[3:7])))
                elif fields[0] == "via":
                    net, layer, cuts = fields[1], fields[2], int(fields[3])
                    rect = tuple(map(float, fields[4:8]))
                    geometry["vias"][net].add(layer, rect, {"cuts": cuts, "rect": rect, "current": 0.0})
                elif fields[0] == "tap":
                    geometry["taps"][fields[1]].append((fields[2], tuple(map(float, fields[3:7]))))
                elif fields[0] == "macro":
                    geometry["macros"].append({"name": fields[1], "master": fields[2],
                                               "rect": tuple(map(float, fields[3:7]))})
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()!r}")
    if geometry["die"] is None:
        raise CheckError(f"{path} has no die area")
    return geometry


# solution

def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    first, second = sorted((names.index(lower), names.index(upper)))
    if second - first != 2 or layers[first + 1]["type"] != "CUT":
        return None
    return layers[first + 1]["name"], names[first], names[second]


def read_segments(path):
    expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != expected:
            raise CheckError(f"{path} does not start with the expected columns: {header}")
        for number, row in enumerate(reader, 2):
            try:
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} cannot be read: {row}")


def analyse_net(net, arguments, layers, geometry, factor):
    limits = {layer["name"]: layer["limit"] for layer in layers}
    lowest = next(layer["name"] for layer in layers if layer["type"] == "ROUTING")
    metal, vias = geometry["metal"][net], geometry["vias"][net]
    taps = [(layer, rect) for layer, rect in geometry["taps"][net]]
    tap_current = [0.0] * len(taps)
    worst = {}
    wires = []
    unmatched = []
    count = 0

    for row in read_segments(os.path.join(arguments.ir, f"{net}.current.csv")):
        layer0, x0, y0, layer1, x1, y1, current = row
        count += 1
        for number, (tap_layer, rect) in enumerate(taps):
            first = layer0 == tap_layer and inside(rect, x0, y0)
            second = layer1 == tap_layer and inside(rect, x1, y1)
            if first != second:
                tap_current[number] += current

        if layer0 == layer1:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            across = abs(x1 - x0) >= abs(y1 - y0)
            widths = [(rect[3] - rect[1]) if across else (rect[2] - rect[0])
                      for rect, _ in metal.near(layer0, middle_x, middle_y)
                      if inside(rect, x0, y0) and inside(rect, x1, y1)]
            # The solver joins cells' supply pins to the rail beside them by short
            # links off the rail. The rail's width stands for the pins'.
            if not widths and layer0 == lowest:
                widths = [min(rect[2] - rect[0], rect[3] - rect[1])
                          for x, y in ((x0, y0), (x1, y1)) for rect, _ in metal.near(layer0, x, y, PIN_REACH)
                          if distance(rect, x, y) <= PIN_REACH]
            if not widths:
                unmatched.append(f"{layer0} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                continue
            if limits.get(layer0) is None:
                raise CheckError(f"{layer0} has no DC current limit in the technology LEF")
            density = current * factor * 1e3 / max(widths)
            use = density / (arguments.em_fraction * limits[layer0])
            wires.append((x0, y0, x1, y1, use))
            if layer0 not in worst or use > worst[layer0][0]:
                worst[layer0] = (use, density, f"({middle_x:.1f}, {middle_y:.1f})")
        else:
            found = cut_between(layers, layer0, layer1)
            if found is None:
                raise CheckError(f"{net}: a via joins {layer0} and {layer1}, which are not neighbours")
            cut = found[0]
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            candidates = [(distance(rect, middle_x, middle_y), via)
                          for rect, via in vias.near(cut, middle_x, middle_y, VIA_REACH)]
            if not candidates or min(candidates, key=lambda entry: entry[0])[0] > VIA_REACH:
                unmatched.append(f"{cut} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                continue
            via = min(candidates, key=lambda entry: entry[0])[1]
            via["current"] += current * factor
            via["cut"] = cut

    if count == 0:
        raise CheckError(f"{net}.current.csv holds no segment")
    if unmatched:
        raise CheckError(f"{net}: {len(unmatched)} segments lie on no supply shape, such as {unmatched[0]}")

    points = []
    for rect, via in vias.items:
        if "cut" not in via:
            continue
        cut = via["cut"]
        if limits.get(cut) is None:
            raise CheckError(f"{cut} has no DC current limit in the technology LEF")
        per_cut = via["current"] * 1e3 / via["cuts"]
        use = per_cut / (arguments.em_fraction * limits[cut])
        points.append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, use))
        if cut not in worst or use > worst[cut][0]:
            worst[cut] = (use, per_cut, f"({(rect[0] + rect[2]) / 2:.1f}, {(rect[1] + rect[3]) / 2:.1f})")
        via["current"] = 0.0
        del via["cut"]

    return {"segments": count, "worst": worst, "taps": list(zip(taps, tap_current)), "wires": wires, "vias": points}


def read_drops(net, arguments, supply):
    path = os.path.join(arguments.ir, f"{net}.voltage.csv")
    drops = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise CheckError(f"{path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
                drops.append((float(row["X location"]), float(row["Y location"]),
                              abs(supply - voltage), row["Instance"].replace("\\", "")))
            except (ValueError, TypeError):
                raise CheckError(f"{path} line {number} cannot be read")
    if not drops:
        raise CheckError(f"{path} holds no voltage")
    return drops


# picture

def tiles(die, points):
    """Largest value in each TILE by TILE um square; empty squares stay blank."""
    import numpy
    columns = int(math.ceil((die[2] - die[0]) / TILE))
    rows = int(math.ceil((die[3] - die[1]) / TILE))
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, value in points:
        column = min(columns - 1, max(0, int((x - die[0]) // TILE)))
        row = min(rows - 1, max(0, int((y - die[1]) // TILE)))
        if not value <= grid[row, column]:
            grid[row, column] = value
    return grid


def density_points(result):
    points = [((x0 + x1) / 2, (y0 + y1) / 2, use * 100) for x0, y0, x1, y1, use in result["wires"]]
    return points + [(x, y, use * 100) for x, y, use in result["vias"]]


def draw_taps(axis, die, taps, currents=True):
    from matplotlib.patches import Rectangle
    for tap in taps:
        x0, y0, x1, y1 = tap["rect"]
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, color="tab:blue"))
        if not currents:
            continue
        east = x1 >= die[2] - 0.01
        axis.annotate(f"{tap['name']} {tap['current_ma']:.1f} mA", (x0 if east else (x0 + x1) / 2,
                                                                    (y0 + y1) / 2 if east else y0),
                      fontsize=8, color="tab:blue", ha="right" if east else "center", va="center" if east else "top")


def draw_macros(axis, geometry):
    from matplotlib.patches import Rectangle
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    for macro in geometry["macros"]:
        x0, y0, x1, y1 = macro["rect"]
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="0.4", linewidth=0.7))


def draw_rails(folder, title, caption, geometry, results, drops, taps, limit_mv):
    """One picture of the drop and one of the current density for each net."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy

    die = geometry["die"]
    extent = (die[0], die[2], die[1], die[3])
    os.makedirs(folder, exist_ok=True)
    for net in results:
        for kind in ("ir", "em"):
            figure, axis = plt.subplots(figsize=(9, 6.4))
            if kind == "ir":
                grid = tiles(die, [(x, y, drop * 1e3) for x, y, drop, _ in drops[net]])
                image = axis.imshow(grid, origin="lower", extent=extent, cmap="viridis", vmin=0,
                                    vmax=numpy.nanmax(grid), interpolation="nearest")
                figure.colorbar(image, ax=axis, label=f"static drop (mV), limit {limit_mv:.1f} mV", shrink=0.85)
                x, y, drop, _ = max(drops[net], key=lambda entry: entry[2])
                axis.plot([x], [y], marker="x", color="red")
                axis.annotate(f"{drop * 1e3:.2f} mV", (x, y), xytext=(6, 6), textcoords="offset points",
                              color="red", fontsize=8)
                draw_taps(axis, die, taps[net], currents=False)
                axis.set_title(f"{net} static drop, {title}", fontsize=10)
            else:
                image = axis.imshow(tiles(die, density_points(results[net])), origin="lower", extent=extent,
                                    cmap="YlOrRd", vmin=0, vmax=100, interpolation="nearest")
                figure.colorbar(image, ax=axis, label="largest current density (% of 70% of the DC limit)",
                                shrink=0.85)
                draw_taps(axis, die, taps[net])
                axis.set_title(f"{net} current density and tap currents, {title}", fontsize=10)
            draw_macros(axis, geometry)
            figure.text(0.01, 0.01, caption, fontsize=7, color="0.3")
            figure.tight_layout(rect=(0, 0.03, 1, 1))
            figure.savefig(os.path.join(folder, f"{kind}_{net.lower()}.png"), dpi=80)
            plt.close(figure)


def draw(path, label, geometry, results, drops, limit_mv):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy
    from matplotlib.patches import Rectangle

    die = geometry["die"]
    nets = list(results)
    extent = (die[0], die[2], die[1], die[3])
    figure, axes = plt.subplots(2, len(nets), figsize=(7.5 * len(nets), 10), squeeze=False)
    for column, net in enumerate(nets):
        drop_axis, density_axis = axes[0][column], axes[1][column]

        drop_grid = tiles(die, [(x, y, drop * 1e3) for x, y, drop, _ in drops[net]])
        image = drop_axis.imshow(drop_grid, origin="lower", extent=extent, cmap="viridis", vmin=0,
                                 vmax=numpy.nanmax(drop_grid), interpolation="nearest")
        figure.colorbar(image, ax=drop_axis, label="static drop (mV)", shrink=0.8)
        drop_axis.set_title(f"{net} drop, {label} (limit {limit_mv:.1f} mV)")

        image = density_axis.imshow(tiles(die, density_points(results[net])), origin="lower", extent=extent, cmap="YlOrRd", vmin=0, vmax=100,
                                    interpolation="nearest")
        figure.colorbar(image, ax=density_axis, label="largest current density (% of 70% of the DC limit)",
                        shrink=0.8)
        density_axis.set_title(f"{net} current density, {label}")
        for (layer, rect), current in results[net]["taps"]:
            density_axis.add_patch(Rectangle((rect[0], rect[1]), rect[2] - rect[0], rect[3] - rect[1],
                                             color="tab:blue"))
            east = rect[2] >= die[2] - 0.01
            density_axis.annotate(f"{current * 1e3:.1f} mA", (rect[0] if east else (rect[0] + rect[2]) / 2,
                                                             rect[1] if not east else (rect[1] + rect[3]) / 2),
                                  fontsize=8, color="tab:blue", ha="right" if east else "center",
                                  va="center" if east else "top")

        for axis in (drop_axis, density_axis):
            axis.set_xlabel("x (um)")
            axis.set_ylabel("y (um)")
            for macro in geometry["macros"]:
                x0, y0, x1, y1 = macro["rect"]
                axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="0.4", linewidth=0.7))
    figure.tight_layout()
    figure.savefig(path, dpi=110)
    plt.close(figure)


def name_taps(die, taps, factor):
    """Taps by edge, N1 from the west and E1 from the south, with their width across the current."""
    named = []
    for (layer, rect), current in taps:
        east = rect[2] >= die[2] - 0.01
        north = rect[3] >= die[3] - 0.01
        edge = "E" if east else "N" if north else "I"
        named.append({"edge": edge, "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2, "layer": layer,
                      "width": (rect[3] - rect[1]) if east else (rect[2] - rect[0]),
                      "current_ma": current * 1e3 * factor, "rect": rect})
    named.sort(key=lambda tap: (tap["edge"] != "N", tap["edge"], tap["y"] if tap["edge"] == "E" else tap["x"]))
    count = defaultdict(int)
    for tap in named:
        count[tap["edge"]] += 1
        tap["name"] = f"{tap['edge']}{count[tap['edge']]}"
    return named


# verdict

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", help="sign-off report.json, for the workload's power")
    parser.add_argument("--power-mw", type=float, help="the power that the solution was made for")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--em-fraction", type=float, default=0.7)
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--judge-drop", action="store_true")
    parser.add_argument("--map", required=True)
    parser.add_argument("--rail-maps", help="folder for a drop and a current density picture of each net")
    parser.add_argument("--title", help="what the rail pictures show, after the net's name")
    parser.add_argument("--caption", default="", help="the line under each rail picture")
    parser.add_argument("--summary", help="JSON file of the drops, worst densities and tap currents")
    arguments = parser.parse_args()
    name = f"power grid {arguments.label}"

    try:
        needed = [arguments.geometry, arguments.tech_lef]
        needed += [os.path.join(arguments.ir, f"{net}.{kind}.csv") for net in arguments.nets
                   for kind in ("current", "voltage")]
        needed += [arguments.report] if arguments.report else []
        for path in needed:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        layers = read_tech(arguments.tech_lef)
        geometry = read_geometry(arguments.geometry)

        if arguments.report:
            figures = json.load(open(arguments.report)).get("figures", {})
            if "power_mw" not in figures:
                raise CheckError(f"{arguments.report} has no power_mw figure")
            workload_mw = float(figures["power_mw"])
        elif arguments.power_mw:
            workload_mw = arguments.power_mw
        else:
            raise CheckError("the workload's power is not given")

        # A static solution scales with the load.
        factor = arguments.scale
        results, drops = {}, {}
        for net in arguments.nets:
            results[net] = analyse_net(net, arguments, layers, geometry, factor)
            supply = arguments.supply if net.upper().startswith("VDD") else 0.0
            drops[net] = [(x, y, drop * factor, instance)
                          for x, y, drop, instance in read_drops(net, arguments, supply)]
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    failures = []
    limit_mv = arguments.drop_limit_pct / 100 * arguments.supply * 1e3
    total_ma = workload_mw * factor / arguments.supply

    print(f"\n{'net':<4} {'layer':<10} {'worst':>8} {'density':>12} {'limit':>12}  at")
    for net in arguments.nets:
        for layer in layers:
            entry = results[net]["worst"].get(layer["name"])
            if entry is None:
                continue
            use, value, where = entry
            unit = "mA/cut" if layer["type"] == "CUT" else "mA/um"
            print(f"{net:<4} {layer['name']:<10} {use * 100:7.1f}% {value:8.3f} {unit:<6} "
                  f"{arguments.em_fraction * layer['limit']:6.2f} {unit:<6}  {where}")
            if use > 1.0:
                failures.append(f"{net} {layer['name']}: {use * 100:.0f}% of 70% of the DC limit at {where}")

    print(f"\n{'net':<4} {'tap':<10} {'x um':>8} {'y um':>8} {'current mA':>11}")
    named = {}
    for net in arguments.nets:
        taps = results[net]["taps"]
        named[net] = name_taps(geometry["die"], taps, factor)
        for tap in named[net]:
            print(f"{net:<4} {tap['name']:<10} {tap['x']:8.1f} {tap['y']:8.1f} {tap['current_ma']:11.2f}")
        entering = sum(current for _, current in taps) * 1e3 * factor
        print(f"{net:<4} {'all':<10} {'':>8} {'':>8} {entering:11.2f}  (power over supply {total_ma:.2f})")
        if not taps:
            failures.append(f"{net} has no tap")
        elif abs(entering - total_ma) > 0.05 * total_ma:
            failures.append(f"{net}: the taps carry {entering:.1f} mA, not the {total_ma:.1f} mA that the power draws")

    print()
    kinds = {layer["name"]: layer["type"] for layer in layers}
    summary = {"label": arguments.label, "power_mw": workload_mw, "scale": factor, "supply_v": arguments.supply,
               "drop_limit_pct": arguments.drop_limit_pct, "em_fraction": arguments.em_fraction, "nets": {}}
    for net in arguments.nets:
        x, y, drop, instance = max(drops[net], key=lambda entry: entry[2])
        share = 100 * drop / arguments.supply
        print(f"{net} drop: {drop * 1e3:.2f} mV ({share:.2f}% of {arguments.supply:g} V) at {instance} ({x:.1f}, {y:.1f})")
        if arguments.judge_drop and share > arguments.drop_limit_pct:
            failures.append(f"{net} drops {share:.2f}%, over {arguments.drop_limit_pct}%")
        layer, (use, value, where) = max(results[net]["worst"].items(), key=lambda item: item[1][0])
        summary["nets"][net] = {"drop_mv": drop * 1e3, "drop_pct": share, "drop_at": instance, "drop_xy": [x, y],
                                "worst_use_pct": use * 100, "worst_layer": layer, "worst_density": value,
                                "worst_unit": "mA/cut" if kinds[layer] == "CUT" else "mA/um",
                                "worst_at": where,
                                "taps": [{key: value for key, value in tap.items() if key != "rect"}
                                         for tap in named[net]]}
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            json.dump(summary, stream, indent=1)

    try:
        for net in arguments.nets:
            results[net]["taps"] = [(tap, current * factor) for tap, current in results[net]["taps"]]
        draw(arguments.map, arguments.label, geometry, results, drops, limit_mv)
        if arguments.rail_maps:
            title = arguments.title or f"{factor:g} x {workload_mw:.1f} mW = {factor * workload_mw:.1f} mW ({arguments.label})"
            draw_rails(arguments.rail_maps, title, arguments.caption, geometry, results, drops, named, limit_mv)
    except ImportError as error:
        failures.append(f"no map, since {error}")
    print(f"map: {arguments.map}")

    for failure in failures:
        print(failure)
    if failures:
        print(f"{name}: FAIL")
        return 1
    worst = max(entry[0] for net in arguments.nets for entry in results[net]["worst"].values())
    print(f"{name}: PASS, every supply wire and via at most {worst * 100:.0f}% of 70% of its DC limit "
          f"at {factor:g} times {workload_mw:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of the sign-off run by group and by unit, from its per-instance table."""
import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = ["u_enc", "u_dec", "u_od", "u_sm", "u_regs", "u_mbist", "u_tap", "u_clkrst"]
GROUPS = [("macro", "macro_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw")]
COLUMNS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
           ("leakage", "leakage_power_mw"), ("total", "power_mw")]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SYNTHESIS_NAME = re.compile(r"_\d+_|eco2?_\d+_|.*\$.*")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
TOLERANCE_MW = 0.0005


def fail(message):
    print(f"power units: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    ports = set(re.findall(r"^\s*output\s+(?:\[\S+\]\s+)?(\S+);", text, re.M))
    drives, loads = defaultdict(list), defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        drives[plain(name)]
        for pin, nets in PIN.findall(body):
            for net in nets.strip("{}").split(","):
                (drives[plain(name)] if pin in OUTPUTS else loads[plain(net)]).append(
                    plain(net) if pin in OUTPUTS else plain(name))
    return drives, loads, ports


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{row[0]:{widths[0]}s}" if i == 0 else f"{row[i]:>{widths[i]}}"
                        for i in range(len(header))))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off command's folder of the design, such as signoff/odc_eco2")
    parser.add_argument("netlist", help="the routed netlist that the power run read, such as final.v")
    args = parser.parse_args()
    try:
        figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
        power_lines = open(f"{args.signoff}/power/instances.tsv").read().splitlines()
        clock_lines = open(f"{args.signoff}/power/clocks.log").read().splitlines()
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off run: {error}")
    if power_lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has other columns than instance, cell, internal, switching, leakage and total")

    # groups as the clock run of sign-off writes them
    member = {}
    for line in clock_lines:
        if line.startswith("GROUP "):
            _, group, name = line.split(maxsplit=2)
            member.setdefault(name, group)

    drives, loads, ports = read_netlist(args.netlist)

    def home(name):
        head = name.split("/", 1)[0]
        if head in UNITS:
            return head
        if SYNTHESIS_NAME.fullmatch(name):
            return "top"
        return None

    # a cell that the layout added goes to the unit that its loads belong to
    reached = {}

    def units_driven(name, trail=()):
        if name in reached:
            return reached[name]
        found = set()
        for net in drives.get(name, []):
            if re.sub(r"\[\d+\]$", "", net) in ports:
                found.add("top")
            for load in loads.get(net, []):
                if load in trail:
                    continue
                found |= {home(load)} if home(load) else units_driven(load, trail + (name,))
        reached[name] = found
        return found

    power = defaultdict(lambda: [0.0] * 4)
    assigned = defaultdict(lambda: [0, 0.0])
    group_of = {}
    for line in power_lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot parse the line '{line}' of instances.tsv")
        name, cell, values = fields[0], fields[1], [float(value) * 1e3 for value in fields[2:]]
        if name not in drives:
            fail(f"{name} of the power run is not in {args.netlist}")
        group = "macro" if cell.startswith("RM_") else member.get(name, "combinational")
        group_of[name] = group
        unit = home(name)
        if unit is None:
            units = units_driven(name)
            if name.startswith("spare_"):
                unit = "spare cells"
            elif cell.startswith("sg13g2_fill") or cell == "sg13g2_antennanp":
                unit = "fill and diodes"
            elif len(units) == 1:
                unit = units.pop()
            else:
                unit = "several units"
            assigned[unit][0] += 1
            assigned[unit][1] += values[3]
        for index, value in enumerate(values):
            power[group, None][index] += value
            power[None, unit][index] += value
        power[group, unit][3] += values[3]

    # groups against the sign-off report
    rows, wrong = [], []
    for group, key in GROUPS + [("all", "power_mw")]:
        mine = power[group, None] if group != "all" else [sum(power[g, None][i] for g, _ in GROUPS)
                                                          for i in range(4)]
        rows.append([group] + [f"{value:.3f}" for value in mine] + [f"{figures[key]:.3f}"])
        if abs(mine[3] - figures[key]) > TOLERANCE_MW:
            wrong.append(f"{group} {mine[3]:.4f} mW against {figures[key]:.4f}")
    for (column, key), value in zip(COLUMNS, rows[-1][1:5]):
        if abs(float(value) - figures[key]) > TOLERANCE_MW * 2:
            wrong.append(f"{column} {value} mW against {figures[key]:.4f}")
    print(f"Power at the typical corner on the peak workload, {args.signoff} (mW)\n")
    table(["group", "internal", "switching", "leakage", "total", "report.json"], rows)

    # units
    print()
    order = UNITS + ["top", "several units", "spare cells", "fill and diodes"]
    rows = []
    for unit in order:
        rows.append([unit] + [f"{power[group, unit][3]:.3f}" for group, _ in GROUPS]
                    + [f"{power[None, unit][2]:.4f}", f"{power[None, unit][3]:.3f}",
                       str(assigned[unit][0]), f"{assigned[unit][1]:.3f}"])
    total = sum(power[None, unit][3] for unit in order)
    rows.append(["total", "", "", "", "", "", f"{total:.3f}", str(sum(a[0] for a in assigned.values())),
                 f"{sum(a[1] for a in assigned.values()):.3f}"])
    table(["unit", "macros", "clock", "registers", "logic", "leakage", "total",
           "unprefixed cells", "their total"], rows)
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        wrong.append(f"units {total:.4f} mW against {figures['power_mw']:.4f}")
    if wrong:
        fail("the sums differ from report.json: " + "; ".join(wrong))
    print("\npower units: PASS, groups and units add up to report.json")


if __name__ == "__main__":
    main()

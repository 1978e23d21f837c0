#!/usr/bin/env python3
"""Instance power for each memory BIST group, from the workload's power and the macros' Liberty."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def read_access_energy(path):
    """Energy of one access on every port (pJ), the larger of a plain read and a
    plain write on each port, and the leakage (mW), from a macro's Liberty."""
    text = open(path).read()
    if not re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text):
        raise CheckError(f"{path} gives internal power in an unexpected unit")
    if not re.search(r'leakage_power_unit\s*:\s*"1nW"', text):
        raise CheckError(f"{path} gives leakage in an unexpected unit")
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    ports = defaultdict(float)
    for pin in re.finditer(r"pin\(\s*([A-Z])_(?:BIST_)?CLK\s*\)\s*\{", text):
        end = text.find("\n   pin(", pin.end())
        body = text[pin.end():end if end > 0 else len(text)]
        for group in re.finditer(r'when\s*:\s*"([^"]+)"\s*;?\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.eE+-]+)\)',
                                 body):
            terms = {term.strip() for term in group.group(1).replace("(", "").replace(")", "").split("&")}
            enabled = any(term.endswith("MEN") and not term.startswith("!") for term in terms)
            writes = any(term.endswith("WEN") and not term.startswith("!") for term in terms)
            reads = any(term.endswith("REN") and not term.startswith("!") for term in terms)
            if enabled and writes != reads:
                ports[pin.group(1)] = max(ports[pin.group(1)], float(group.group(2)))
    if not ports:
        raise CheckError(f"{path} has no access energy on a clock pin")
    return sum(ports.values()), (float(leakage.group(1)) * 1e-6 if leakage else 0.0), "".join(sorted(ports))


def check_layout(layout, cells):
    """The instance powers fit only the layout whose instances and cells they name."""
    if not os.path.isfile(layout):
        raise CheckError(f"{layout} is missing")
    placed = {}
    inside = False
    with open(layout) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                placed[words[1].replace("\\", "")] = words[2]
    if not placed:
        raise CheckError(f"{layout} has no components")
    missing = sorted(set(placed) - set(cells))
    extra = sorted(set(cells) - set(placed))
    changed = sorted(name for name in set(placed) & set(cells) if placed[name] != cells[name])
    if missing or extra or changed:
        example = (f"{missing[0]} has no power" if missing else f"{extra[0]} is not in the layout" if extra
                   else f"{changed[0]} is {placed[changed[0]]} in the layout")
        raise CheckError(f"the instance powers belong to another layout than {layout}: {len(missing)} instances "
                         f"without power, {len(extra)} not placed, {len(changed)} of another cell ({example})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the workload's power of each instance (total_w)")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="MASTER=LIBERTY")
    parser.add_argument("--clock-period", type=float, required=True, help="ns")
    parser.add_argument("--group", action="append", required=True, help="instance prefixes, comma separated")
    parser.add_argument("--workload", action="store_true", help="also solve the workload itself")
    parser.add_argument("--def", dest="layout", help="the layout that the grid is solved on")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.instances):
            raise CheckError(f"{arguments.instances} is missing")
        power, cells = {}, {}
        with open(arguments.instances) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
                raise CheckError(f"{arguments.instances} has no instance, cell and total_w columns")
            for number, row in enumerate(reader, 2):
                try:
                    power[row["instance"]] = float(row["total_w"])
                except (TypeError, ValueError):
                    raise CheckError(f"{arguments.instances} line {number} cannot be read")
                cells[row["instance"]] = row["cell"]
        if arguments.layout:
            check_layout(arguments.layout, cells)
        workload = sum(power.values())
        if workload <= 0:
            raise CheckError(f"{arguments.instances} adds up to no power")

        energies = {}
        for entry in arguments.macro_lib:
            master, _, path = entry.partition("=")
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
            energies[master] = read_access_energy(path)
        macros = sorted(name for name, cell in cells.items() if cell in energies)
        if not macros:
            raise CheckError(f"{arguments.instances} has no macro of {', '.join(energies)}")

        # One access on every port in every cycle, at the typical corner.
        frequency_mhz = 1e3 / arguments.clock_period
        bist = {name: (energies[cells[name]][0] * frequency_mhz * 1e-6 + energies[cells[name]][1] * 1e-3)
                for name in macros}

        groups = []
        for group in arguments.group:
            prefixes = tuple(prefix.strip() + "/" for prefix in group.split(","))
            members = [name for name in macros if name.startswith(prefixes)]
            if not members:
                raise CheckError(f"the BIST group {group} has no macro")
            groups.append((group.replace(",", "+"), members))
        grouped = {name for _, members in groups for name in members}
        if set(macros) - grouped:
            raise CheckError(f"{sorted(set(macros) - grouped)[0]} is in no BIST group")
    except CheckError as error:
        print(f"BIST power: FAIL, {error}")
        return 1

    print(f"{'macro':<34} {'ports':>5} {'workload mW':>11} {'BIST mW':>8}")
    for name in macros:
        print(f"{name:<34} {energies[cells[name]][2]:>5} {power[name] * 1e3:>11.2f} {bist[name] * 1e3:>8.2f}")

    # The logic keeps its workload power, which overstates BIST, since the
    # codec is stopped then.
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "groups.txt"), "w") as manifest:
        print(f"\n{'group':<12} {'macros':>6} {'power mW':>9} {'of workload':>12}")
        if arguments.workload:
            with open(os.path.join(arguments.out, "workload.tsv"), "w") as stream:
                for name, watts in power.items():
                    stream.write(f"{name}\t{watts:.6e}\n")
            manifest.write(f"workload\t{workload * 1e3:.3f}\n")
        for label, members in groups:
            group_power = dict(power)
            group_power.update({name: bist[name] for name in members})
            total = sum(group_power.values())
            with open(os.path.join(arguments.out, f"{label}.tsv"), "w") as stream:
                for name, watts in group_power.items():
                    stream.write(f"{name}\t{watts:.6e}\n")
            manifest.write(f"{label}\t{total * 1e3:.3f}\n")
            print(f"{label:<12} {len(members):>6} {total * 1e3:>9.1f} {total / workload:>11.2f}x")
    print(f"workload     {'':>6} {workload * 1e3:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

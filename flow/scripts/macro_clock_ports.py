#!/usr/bin/env python3
"""Moves each SRAM clock pin that a clock gate drives onto the gate's own clock, and puts the
gate's enable and test enable on new outputs named by the macro pin, in a flat Yosys JSON design.

A box is compared at its pins alone, so a gated macro clock would hide its gate from an
equivalence check that reads gates as enables; the new outputs show the gate instead."""
import argparse
import json
import sys


def fail(message):
    print(f"macro clock ports: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="odc")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    design = json.load(open(arguments.source))
    module = design["modules"].get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top}")
    gates = {}
    for cell in module["cells"].values():
        if cell["type"] == arguments.gate_cell:
            gates[cell["connections"]["GCLK"][0]] = cell["connections"]
    if not gates:
        fail(f"no {arguments.gate_cell} in {arguments.source}")

    moved = 0
    macros = 0
    for name, cell in sorted(module["cells"].items()):
        if not cell["type"].startswith(arguments.macro_prefix):
            continue
        macros += 1
        for pin, bits in sorted(cell["connections"].items()):
            if not pin.endswith("CLK") or len(bits) != 1 or bits[0] not in gates:
                continue
            gate = gates[bits[0]]
            cell["connections"][pin] = list(gate["CLK"])
            label = f"{name}.{pin}".replace(".", "__").replace("[", "_").replace("]", "_")
            module["ports"][f"macro_enable__{label}"] = {"direction": "output", "bits": list(gate["GATE"])}
            module["ports"][f"macro_test_enable__{label}"] = {"direction": "output", "bits": list(gate["SCE"])}
            moved += 1
    if not macros:
        fail(f"no macro {arguments.macro_prefix}* in {arguments.source}")
    json.dump(design, open(arguments.target, "w"))
    print(f"macro clock pins moved onto their gates' clocks: {moved} on {macros} macros")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares the outline and every pin (direction, use, layers and shapes) of two abstract LEFs.

Antenna figures belong to each layout's routing and are left out."""
import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    if size is None:
        print(f"lef pins: FAIL, no SIZE in {path}")
        sys.exit(1)
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        statements = [" ".join(line.split()) for line in body.split(";")]
        found[name] = [line for line in statements if line and not line.startswith("ANTENNA")]
    if not found:
        print(f"lef pins: FAIL, no PIN in {path}")
        sys.exit(1)
    return size.group(1), found


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins_compare.py REFERENCE.lef BUILT.lef")
        sys.exit(2)
    reference_size, reference = pins(sys.argv[1])
    built_size, built = pins(sys.argv[2])
    faults = []
    if reference_size != built_size:
        faults.append(f"outline {built_size} against {reference_size}")
    for name in sorted(set(reference) | set(built)):
        if name not in built:
            faults.append(f"pin {name} missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif reference[name] != built[name]:
            faults.append(f"pin {name} differs")
    if faults:
        print(f"lef pins: FAIL, {len(faults)} differences: " + "; ".join(faults[:5]))
        sys.exit(1)
    print(f"lef pins: PASS, outline {built_size} and {len(built)} pins equal")


if __name__ == "__main__":
    main()

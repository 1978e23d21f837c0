#!/usr/bin/env python3
"""Write the order of the south-edge pins from a DEF, interface by interface in bit order."""

import re
import sys

INTERFACES = [
    ("pixel in", ["pix_in_valid", "pix_in_sof", "pix_in_sol", "pix_in_data"]),
    ("memory write", ["mem_wr_valid", "mem_wr_ready", "mem_wr_addr", "mem_wr_data"]),
    ("core clock and reset", ["clk", "rst_n"]),
    ("memory read", ["mem_rd_req_valid", "mem_rd_req_ready", "mem_rd_req_addr", "mem_rd_valid", "mem_rd_ready",
                     "mem_rd_data"]),
    ("pixel out", ["pix_out_valid", "pix_out_sof", "pix_out_sol", "pix_out_data"]),
]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if place and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1))
    return pins


def bits(pins, base):
    if base in pins:
        return [base]
    found = [name for name in pins if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
    return sorted(found, key=lambda name: int(name[name.index("[") + 1:-1]))


def main(path):
    pins = read_pins(path)
    south_y = min(y for x, y, layer in pins.values())
    lines = [f"# pins on the south edge of {path.split('/')[-1]}, x in um from the west edge, bit order per interface"]
    faults = []
    listed = set()
    for interface, bases in INTERFACES:
        lines.append(f"\n[{interface}]")
        previous = None
        for base in bases:
            for name in bits(pins, base):
                x, y, layer = pins[name]
                if y != south_y:
                    faults.append(f"{name} is not on the south edge")
                if previous is not None and x <= previous:
                    faults.append(f"{name} at {x:.2f} is not east of the bit before it")
                previous = x
                listed.add(name)
                lines.append(f"{name:24s} {x:9.2f}  {layer}")
    others = [name for name, (x, y, layer) in pins.items() if y == south_y and name not in listed]
    if others:
        faults.append(f"pins on the south edge outside every interface: {sorted(others)}")
    if faults:
        sys.exit("pin_order: " + "; ".join(faults))
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
"""Where an asynchronous reset port leads: only to clear pins, through logic alone."""
import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, NetlistError  # noqa: E402

CLEAR_PINS = ("RESET_B", "SET_B")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    label = f"reset reach {args.port}"
    try:
        netlist = Netlist(args.netlist, args.models)
    except (OSError, NetlistError) as error:
        print(f"{label}: FAIL, {error}")
        return 1
    if args.port not in netlist.loads:
        print(f"{label}: FAIL, the port drives nothing in {args.netlist}")
        return 1

    # Forward from the port through combinational cells; a cell with a clock
    # or gate pin holds state, and the walk stops at its pins.
    clears = set()
    others = []
    seen = {args.port}
    queue = deque([args.port])
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            cell, connections = netlist.instances[instance]
            if any(name in connections for name in CLOCK_PINS):
                if pin in CLEAR_PINS:
                    clears.add(f"{instance}/{pin}")
                else:
                    others.append(f"{instance}/{pin} ({cell})")
                continue
            for output in netlist.outputs[cell]:
                for driven in connections.get(output, []):
                    if driven not in seen:
                        seen.add(driven)
                        queue.append(driven)
    with open(args.netlist) as stream:
        ports = set()
        for declaration in re.findall(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", stream.read(), re.M):
            ports.update(name.strip() for name in declaration[1].split(","))
    outputs = sorted(net for net in seen if re.sub(r"\[\d+\]$", "", net) in ports)
    others += [f"output port {net}" for net in outputs]

    print(f"{label}: {len(clears)} clear pins, {len(others)} other register pins or outputs")
    for name in sorted(clears):
        print(f"  clear {name}")
    for name in sorted(others)[:40]:
        print(f"  other {name}")
    if len(others) > 40:
        print(f"  ... {len(others) - 40} more")
    if others:
        print(f"{label}: FAIL, the port reaches {len(others)} pins that are not clears")
        return 1
    if not clears:
        print(f"{label}: FAIL, the port reaches no clear pin")
        return 1
    print(f"{label}: PASS, only clear pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

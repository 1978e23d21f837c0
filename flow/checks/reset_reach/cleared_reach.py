#!/usr/bin/env python3
"""Where the registers that an asynchronous reset clears lead between clock edges.

The registers whose clear pins the port reaches change as the port falls, at
any phase of the clock. From their outputs the walk follows combinational
cells to register pins, and from a clock gate's enable on to every register
behind that gate. A register reached so must be cleared by the port itself or
be named in the list of single decisions and loads, with its reason; any other
is a register that can load part of a value at the edge after a fall. Scan
data pins are passed over, since scan_en holds them out of function.
"""
import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, NetlistError  # noqa: E402

CLEAR_PINS = ("RESET_B", "SET_B")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
SCAN_DATA_PINS = ("SCD",)
GATED_CLOCK = "GCLK"


def register_name(instance):
    """The RTL register of an instance: '.' as '/', cell suffix and bit dropped."""
    name = instance.replace(".", "/")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def read_allowed(path):
    allowed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(register|output)\s+(\S+)\s+(\S.*)", line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            allowed[(match.group(1), match.group(2))] = match.group(3)
    if not allowed:
        raise ValueError(f"{path} lists nothing")
    return allowed


def forward(netlist, nets):
    """Register pins and nets reached from nets through combinational cells."""
    pins = []
    seen = set(nets)
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            cell, connections = netlist.instances[instance]
            holds_state = any(name in connections for name in CLOCK_PINS)
            if holds_state or not netlist.outputs[cell]:
                pins.append((instance, pin))
                continue
            for output in netlist.outputs[cell]:
                for driven in connections.get(output, []):
                    if driven not in seen:
                        seen.add(driven)
                        queue.append(driven)
    return pins, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--allowed", required=True, help="registers and outputs that may be reached, with reasons")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    label = f"cleared reach {args.port}"
    try:
        allowed = read_allowed(args.allowed)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, {error}")
        return 1
    try:
        netlist = Netlist(args.netlist, args.models)
    except (OSError, NetlistError) as error:
        print(f"{label}: FAIL, {error}")
        return 1
    if args.port not in netlist.loads:
        print(f"{label}: FAIL, the port drives nothing in {args.netlist}")
        return 1

    # the registers that the port clears
    pins, _ = forward(netlist, [args.port])
    cleared = sorted({instance for instance, pin in pins if pin in CLEAR_PINS})
    if not cleared:
        print(f"{label}: FAIL, the port reaches no clear pin")
        return 1
    cleared_set = set(cleared)

    # from their outputs, and on through clock gates whose enable is reached
    start = []
    for instance in cleared:
        cell, connections = netlist.instances[instance]
        for output in netlist.outputs[cell]:
            start += connections.get(output, [])
    reached = {}
    scan_data = 0
    gates = set()
    queue = deque([(start, None)])
    while queue:
        nets, through = queue.popleft()
        pins, _ = forward(netlist, nets)
        for instance, pin in pins:
            cell, connections = netlist.instances[instance]
            if pin in SCAN_DATA_PINS:
                scan_data += 1
                continue
            if GATED_CLOCK in netlist.outputs[cell]:
                if instance not in gates:
                    gates.add(instance)
                    queue.append((connections.get(GATED_CLOCK, []), instance))
                continue
            how = pin if through is None else f"{pin} behind {through}"
            reached.setdefault(instance, how)

    with open(args.netlist) as stream:
        text = stream.read()
    ports = set()
    for declaration in re.findall(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in declaration[1].split(","))
    _, nets = forward(netlist, start)
    outputs = sorted({re.sub(r"\[\d+\]$", "", net) for net in nets if re.sub(r"\[\d+\]$", "", net) in ports})

    used = set()
    wrong = []
    for instance in sorted(reached):
        if instance in cleared_set:
            continue
        key = ("register", register_name(instance))
        if key in allowed:
            used.add(key)
        else:
            wrong.append(f"register {instance} ({reached[instance]})")
    for port in outputs:
        key = ("output", port)
        if key in allowed:
            used.add(key)
        else:
            wrong.append(f"output {port}")
    unused = sorted(f"{kind} {name}" for kind, name in allowed if (kind, name) not in used)

    others = len([i for i in reached if i not in cleared_set])
    print(f"{label}: {len(cleared)} cleared registers; their outputs reach {others} other registers "
          f"through logic or {len(gates)} clock gates, {len(outputs)} outputs and {scan_data} scan data pins")
    for kind, name in sorted(used):
        print(f"  allowed {kind} {name}: {allowed[(kind, name)]}")
    for item in wrong[:60]:
        print(f"  not allowed {item}")
    if len(wrong) > 60:
        print(f"  ... {len(wrong) - 60} more")
    for item in unused:
        print(f"  listed but not reached: {item}")
    if wrong:
        print(f"{label}: FAIL, {len(wrong)} registers or outputs outside the list are reached")
        return 1
    if unused:
        print(f"{label}: FAIL, {len(unused)} listed names are not reached, so the list does not fit this netlist")
        return 1
    print(f"{label}: PASS, only cleared registers and the {len(used)} listed ones are reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())

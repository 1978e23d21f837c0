#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, NetlistError, fail  # noqa: E402

SCAN_FLOP = "sg13g2_sdfrbpq_"
LOCKUP = "sg13g2_dllrq_"
# single-input cells that a shift path or a clock path may pass
PASS_CELLS = {"sg13g2_buf_": ("A", False), "sg13g2_dlygate": ("A", False), "sg13g2_inv_": ("A", True)}
STATE_CELLS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")
MACRO = "RM_IHPSG13_"
FLOPS = ("sg13g2_df", "sg13g2_sdf")
LATCHES = "sg13g2_dl"
DELAY_GATES = "sg13g2_dlygate"
TIE = "sg13g2_tie"


def passing(cell):
    for prefix, (pin, inverting) in PASS_CELLS.items():
        if cell.startswith(prefix):
            return pin, inverting
    return None


def clock_gate(netlist, cell):
    """Clock gates are known by their gated clock output."""
    return "GCLK" in netlist.outputs[cell]


def state_kind(netlist, cell):
    if cell.startswith(FLOPS):
        return "flop"
    if cell.startswith(LATCHES) and not cell.startswith(DELAY_GATES):
        return "latch"
    if clock_gate(netlist, cell):
        return "clock gate"
    return None


def tied(netlist, net):
    """Whether a net is a constant or a tie cell's output."""
    driver = netlist.drivers.get(net)
    return bool(re.fullmatch(r"1'b[01]", net)) or (driver is not None and netlist.cell(driver[0]).startswith(TIE))


def some(names, count=3):
    listed = ", ".join(names[:count])
    return listed + (f" and {len(names) - count} more" if len(names) > count else "")


def clock_root(netlist, net, root_pattern):
    """The clock mux or port behind a clock net, whether it arrives inverted, and the clock gates
    passed on the way, nearest first."""
    inverted = False
    gates = []
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, inverted, gates
        name, _ = driver
        cell = netlist.cell(name)
        if root_pattern in name:
            return name, inverted, gates
        if clock_gate(netlist, cell):
            net = netlist.pin(name, "CLK")
            gates.append(name)
            continue
        step = passing(cell)
        if step is None:
            raise NetlistError(f"the clock net {net} is driven by {cell} {name}")
        net = netlist.pin(name, step[0])
        inverted ^= step[1]
    raise NetlistError(f"the clock net {net} does not end")


def next_elements(netlist, net, port_out, depth=0):
    """Scan elements (or the port, as None) that a net reaches through buffers and inverters."""
    if net == port_out:
        return [(None, False)]
    found = []
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cell(name)
        if (cell.startswith(SCAN_FLOP) and pin == "SCD") or (cell.startswith(LOCKUP) and pin == "D"):
            found.append((name, False))
        elif passing(cell) and pin == passing(cell)[0] and depth < 16:
            outputs = [output for output in netlist.instances[name][1] if output in netlist.outputs[cell]]
            for element, flips in next_elements(netlist, netlist.pin(name, outputs[0]), port_out, depth + 1):
                found.append((element, flips ^ passing(cell)[1]))
    return found


def macro_cone(netlist):
    """For each net, whether its combinational input cone starts at a macro output."""
    known = {}

    def reaches(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                known[net] = False
                stack.pop()
                continue
            cell, connections = netlist.instances[driver[0]]
            if cell.startswith(MACRO):
                known[net] = True
                stack.pop()
                continue
            if cell.startswith(STATE_CELLS) or clock_gate(netlist, cell):
                known[net] = False
                stack.pop()
                continue
            inputs = [bit for pin, nets in connections.items() if pin not in netlist.outputs[cell] for bit in nets]
            pending = [bit for bit in inputs if bit not in known]
            if pending:
                stack.extend(pending)
                continue
            known[net] = any(known[bit] for bit in inputs)
            stack.pop()
        return known[start]

    return reaches


def trace(netlist, chain, root_pattern):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    net = port_in
    elements = []
    inverted = False
    previous_root = None
    missing_lockups = []
    seen = set()
    while True:
        found = next_elements(netlist, net, port_out)
        # a scan path never forks, though a flop output also feeds functional logic
        if len(found) != 1:
            what = "no" if not found else f"{len(found)}"
            raise NetlistError(f"chain {chain}: net {net} feeds {what} scan paths after {len(elements)} flip-flops")
        name, flips = found[0]
        inverted ^= flips
        if name is None:
            break
        if name in seen:
            raise NetlistError(f"chain {chain}: {name} is reached twice")
        seen.add(name)
        cell = netlist.cell(name)
        if cell.startswith(SCAN_FLOP):
            root, clock_inverted, gates = clock_root(netlist, netlist.pin(name, "CLK"), root_pattern)
            if previous_root is not None and root != previous_root and elements[-1]["kind"] != "lockup":
                missing_lockups.append(name)
            elements.append({"kind": "flop", "name": name, "root": root, "clock_inverted": clock_inverted,
                             "gated": bool(gates), "gates": gates, "inverted": inverted})
            previous_root = root
            net = netlist.pin(name, "Q")
        elif cell.startswith(LOCKUP):
            if elements and elements[-1]["kind"] == "lockup":
                raise NetlistError(f"chain {chain}: two lockup latches in a row at {name}")
            # The latch must be open while the launching flop's clock is low.
            root, _, _ = clock_root(netlist, netlist.pin(name, "GATE_N"), root_pattern)
            if root != previous_root:
                missing_lockups.append(f"{name} (gated by {root})")
            elements.append({"kind": "lockup", "name": name, "root": root})
            net = netlist.pin(name, "Q")
    flops = [element for element in elements if element["kind"] == "flop"]
    lockups = [element for element in elements if element["kind"] == "lockup"]
    return {
        "chain": chain,
        "length": len(flops),
        "lockups": len(lockups),
        "roots": sorted({flop["root"] for flop in flops}),
        "missing_lockups": missing_lockups,
        "output_inverted": inverted,
        "elements": elements,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--root-pattern", default="u_clkrst/u_")
    parser.add_argument("--tap-prefix", default="u_tap/")
    parser.add_argument("--spare-pattern", default=r"^spare_[0-9]+_")
    parser.add_argument("--balance", type=float, default=0.05, help="longest chain over shortest, less one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.models:
        if not os.path.isfile(path):
            fail(f"scan chains: FAIL, {path} is missing")
    try:
        netlist = Netlist(arguments.netlist, arguments.models)
        chains = [trace(netlist, chain, arguments.root_pattern) for chain in range(arguments.chains)]
        reaches = macro_cone(netlist)
        for chain in chains:
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    element["after_macro"] = reaches(netlist.pin(element["name"], "D"))
    except NetlistError as error:
        fail(f"scan chains: FAIL, {error}")

    # state elements off the chains
    on_chains = {element["name"] for chain in chains for element in chain["elements"]}
    spare = re.compile(arguments.spare_pattern)
    off_chain, clock_gates, tap, spares, used_spares = [], [], [], [], []
    for name, (cell, connections) in sorted(netlist.instances.items()):
        kind = state_kind(netlist, cell)
        if kind is None:
            continue
        if name in on_chains:
            if spare.search(name):
                used_spares.append(name)
            continue
        # Clock gates are listed but never fail the check, because their latch
        # holds only the next cycle's enable, not data that a chain could load.
        # A spare register is exempt only while its clock pin is tied, since
        # an ECO that puts it into use connects its clock.
        if kind == "clock gate":
            clock_gates.append(name)
        elif name.startswith(arguments.tap_prefix):
            tap.append(name)
        elif spare.search(name) and len(connections.get("CLK", [])) == 1 and tied(netlist, connections["CLK"][0]):
            spares.append(name)
        else:
            clock = connections.get("CLK") or connections.get("GATE") or connections.get("GATE_N") or []
            try:
                root = clock_root(netlist, clock[0], arguments.root_pattern)[0] if len(clock) == 1 else None
            except NetlistError:
                root = None
            off_chain.append({"name": name, "cell": cell, "kind": kind, "spare": bool(spare.search(name)),
                              "root": root})
    with open(arguments.out, "w") as stream:
        json.dump({"netlist": arguments.netlist, "chains": chains, "off_chain": off_chain,
                   "tap": tap, "spares": spares, "used_spares": used_spares, "clock_gates": clock_gates},
                  stream, indent=1)

    problems = []
    for chain in chains:
        lockups = f", {chain['lockups']} lockup latches" if chain["lockups"] else ""
        print(f"chain {chain['chain']}: {chain['length']} flip-flops{lockups}, roots {' '.join(chain['roots'])}")
        if chain["missing_lockups"]:
            problems.append(f"chain {chain['chain']} changes clock root without a lockup latch at "
                            + ", ".join(chain["missing_lockups"][:3]))
    lengths = [chain["length"] for chain in chains]
    if min(lengths) == 0 or max(lengths) > (1 + arguments.balance) * min(lengths):
        problems.append(f"the chains are {min(lengths)} to {max(lengths)} flip-flops long, more than "
                        f"{arguments.balance:.0%} apart")
    print(f"off the chains: {len(tap)} TAP registers, {len(spares)} unused spare registers (clock tied), "
          f"{len(clock_gates)} clock gates ({some(clock_gates)})")
    if used_spares:
        print(f"spare registers in use on the chains: {', '.join(used_spares)}")
    for element in off_chain:
        if element["spare"]:
            clock = f"clocked from {element['root']}" if element["root"] else "its clock pin not tied"
            problems.append(f"spare register {element['name']} is in use ({clock}) but on no chain")
    off_chain = [element for element in off_chain if not element["spare"]]
    if off_chain:
        flops = sum(element["kind"] == "flop" for element in off_chain)
        # one example from each register, not three bits of the first
        examples = {}
        for element in off_chain:
            examples.setdefault(re.sub(r"\[\d+\]", "", element["name"]), element["name"])
        problems.append(f"{len(off_chain)} state elements outside the TAP are on no chain "
                        f"({flops} flip-flops, {len(off_chain) - flops} latches), "
                        f"such as {', '.join(list(examples.values())[:3])}")
    for problem in problems:
        print(f"scan chains: FAIL, {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    after_macro = sum(element.get("after_macro", False) for chain in chains for element in chain["elements"])
    on_chain_flops = sum(element["kind"] == "flop" for chain in chains for element in chain["elements"])
    print(f"scan chains: PASS, {on_chain_flops} flip-flops on {len(chains)} chains of {min(lengths)} to "
          f"{max(lengths)}, {len(used_spares)} of them spares, {after_macro} capture from a macro output")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, NetlistError, fail  # noqa: E402

SCAN_FLOP = "sg13g2_sdfrbpq_"
LOCKUP = "sg13g2_dllrq_"
# single-input cells that a shift path or a clock path may pass
PASS_CELLS = {"sg13g2_buf_": ("A", False), "sg13g2_dlygate": ("A", False), "sg13g2_inv_": ("A", True)}
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
STATE_CELLS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_slgcp_", "sg13g2_lgcp_")
MACRO = "RM_IHPSG13_"


def passing(cell):
    for prefix, (pin, inverting) in PASS_CELLS.items():
        if cell.startswith(prefix):
            return pin, inverting
    return None


def clock_root(netlist, net, root_pattern):
    """The clock mux or port behind a clock net, whether it arrives inverted and whether it is gated."""
    inverted = False
    gated = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, inverted, gated
        name, _ = driver
        cell = netlist.cell(name)
        if root_pattern in name:
            return name, inverted, gated
        if cell.startswith(CLOCK_GATES):
            net = netlist.pin(name, "CLK")
            gated = True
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
            if cell.startswith(STATE_CELLS):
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
            root, clock_inverted, gated = clock_root(netlist, netlist.pin(name, "CLK"), root_pattern)
            if previous_root is not None and root != previous_root and elements[-1]["kind"] != "lockup":
                missing_lockups.append(name)
            elements.append({"kind": "flop", "name": name, "root": root, "clock_inverted": clock_inverted,
                             "gated": gated, "inverted": inverted})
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

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith(SCAN_FLOP)}
    on_chains = {element["name"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"}
    with open(arguments.out, "w") as stream:
        json.dump({"netlist": arguments.netlist, "chains": chains,
                   "off_chain": sorted(scan_flops - on_chains)}, stream, indent=1)

    problems = []
    for chain in chains:
        lockups = f", {chain['lockups']} lockup latches" if chain["lockups"] else ""
        print(f"chain {chain['chain']}: {chain['length']} flip-flops{lockups}, roots {' '.join(chain['roots'])}")
        if chain["missing_lockups"]:
            problems.append(f"chain {chain['chain']} changes clock root without a lockup latch at "
                            + ", ".join(chain["missing_lockups"][:3]))
    if scan_flops - on_chains:
        problems.append(f"{len(scan_flops - on_chains)} scan flip-flops are on no chain, "
                        f"such as {sorted(scan_flops - on_chains)[0]}")
    for problem in problems:
        print(problem)
    if problems:
        fail("scan chains: FAIL")
    after_macro = sum(element.get("after_macro", False) for chain in chains for element in chain["elements"])
    print(f"scan chains: {len(on_chains)} flip-flops on {len(chains)} chains, "
          f"{after_macro} of them capture from a macro output")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Faulty copies of a stitched netlist, one fault each, for the scan shift check."""

import json
import re
import sys


def block(text, name):
    """Start and end of an instance's text."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^ *\w+ +" + escaped + r" *\(", text, re.M)
    if not match:
        sys.exit(f"faults: {name} is not in the netlist")
    start = match.start()
    end = text.index(");", start) + 2
    return start, end


def reconnect(text, name, pin, net):
    start, end = block(text, name)
    instance, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*?)\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"faults: {name} has no pin {pin}")
    return text[:start] + instance + text[end:]


def connect(text, name, pin, net):
    """Connect a pin, which the instance may leave out."""
    start, end = block(text, name)
    if re.search(r"\." + pin + r"\(", text[start:end]):
        return reconnect(text, name, pin, net)
    opening = text.index("(", start) + 1
    return text[:opening] + f".{pin}({net}), " + text[opening:]


def connection(text, name, pin):
    start, end = block(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", text[start:end])
    if not match:
        sys.exit(f"faults: {name} has no pin {pin}")
    return match.group(1)


def swap_cell(text, name, cell):
    start, end = block(text, name)
    instance = re.sub(r"^( *)\w+", lambda match: match.group(1) + cell, text[start:end], count=1)
    return text[:start] + instance + text[end:]


def add(text, instance):
    end = text.rindex("endmodule")
    return text[:end] + instance + text[end:]


def main():
    netlist, chains_file, gates_file, folder = sys.argv[1:]
    text = open(netlist).read()
    chains = json.load(open(chains_file))["chains"]
    gates = json.load(open(gates_file))

    # A flip-flop halfway along chain 3 loses its scan enable and loads its
    # functional input while the chain shifts.
    flops = [element for element in chains[3]["elements"] if element["kind"] == "flop"]
    middle = flops[len(flops) // 2]["name"]
    with open(f"{folder}/scan_enable_cut.v", "w") as stream:
        stream.write(reconnect(text, middle, "SCE", "1'b0"))

    # The lockup latch where a chain changes clock root is left out.
    chain = next(chain for chain in chains if chain["lockups"])
    elements = chain["elements"]
    at = next(index for index, element in enumerate(elements) if element["kind"] == "lockup")
    latch, following = elements[at]["name"], elements[at + 1]["name"]
    before = connection(text, latch, "D")
    start, end = block(text, latch)
    without = text[:start] + text[end:]
    with open(f"{folder}/lockup_missing.v", "w") as stream:
        stream.write(reconnect(without, following, "SCD", before))

    # A flip-flop on an ungated clock captures from an undriven net.
    victim = next(element["name"] for chain in chains for element in chain["elements"]
                  if element["kind"] == "flop" and not element["gated"] and not element["after_macro"])
    with open(f"{folder}/capture_floating.v", "w") as stream:
        stream.write(reconnect(text, victim, "D", "scan_fault_floating"))

    # A plain flip-flop outside the TAP, clocked and reset like its neighbour
    # but on no chain.
    flops = [element for element in chains[5]["elements"] if element["kind"] == "flop"]
    neighbour = flops[len(flops) // 2]["name"]
    unchained = neighbour.rsplit("/", 1)[0] + "/unchained_flop"
    pins = ", ".join(f".{pin}({connection(text, neighbour, source)})"
                     for pin, source in (("D", "Q"), ("CLK", "CLK"), ("RESET_B", "RESET_B")))
    with open(f"{folder}/flop_unchained.v", "w") as stream:
        stream.write(add(text, f" sg13g2_dfrbpq_1 \\{unchained}  ({pins}, .Q());\n"))

    # A spare flip-flop, inputs tied and no clock, must not fail the trace.
    spare = "spare_07_flop"
    with open(f"{folder}/spare_flop.v", "w") as stream:
        stream.write(add(text, f" sg13g2_dfrbpq_1 {spare} (.D(1'b0), .CLK(1'b0), .RESET_B(1'b1), .Q());\n"))

    # A spare scan flip-flop of the layout put into use beside a register
    # on aclk: with its clock and reset from that register but its scan pins
    # still tied it is on no chain and must fail, and spliced into the chain
    # after that register it must pass.
    spares = json.load(open(chains_file))["spares"]
    used = next((name for name in spares if re.fullmatch(r"spare_\d+_flop_\d+", name)), None)
    if used is None:
        sys.exit("faults: the netlist has no spare scan flip-flop")
    chain = next(chain for chain in chains if any("aclk" in element.get("root", "") for element in chain["elements"]))
    elements = chain["elements"]
    at = next(index for index in range(len(elements) - 1)
              if elements[index]["kind"] == elements[index + 1]["kind"] == "flop"
              and "aclk" in elements[index]["root"] and elements[index + 1]["root"] == elements[index]["root"])
    host, successor = elements[at]["name"], elements[at + 1]["name"]
    clocked = connect(text, used, "CLK", connection(text, host, "CLK"))
    clocked = connect(clocked, used, "RESET_B", connection(text, host, "RESET_B"))
    with open(f"{folder}/spare_unchained.v", "w") as stream:
        stream.write(clocked)
    chained = connect(clocked, used, "SCE", connection(text, host, "SCE"))
    chained = connect(chained, used, "SCD", connection(text, successor, "SCD"))
    chained = connect(chained, used, "Q", "spare_scan_link")
    chained = reconnect(chained, successor, "SCD", "spare_scan_link")
    with open(f"{folder}/spare_chained.v", "w") as stream:
        stream.write(chained)

    # Fifty flip-flops of chain 3 moved into chain 4, which leaves the chains
    # 12% apart, more than the 5% allowed.
    moved = 50
    short = [element["name"] for element in chains[3]["elements"] if element["kind"] == "flop"]
    long = [element["name"] for element in chains[4]["elements"] if element["kind"] == "flop"]
    first, after, into = len(short) // 2, len(short) // 2 + moved, len(long) // 2
    before_first = connection(text, short[first], "SCD")
    before_after = connection(text, short[after], "SCD")
    before_into = connection(text, long[into], "SCD")
    unbalanced = reconnect(text, short[first], "SCD", before_into)
    unbalanced = reconnect(unbalanced, long[into], "SCD", before_after)
    unbalanced = reconnect(unbalanced, short[after], "SCD", before_first)
    with open(f"{folder}/chains_unbalanced.v", "w") as stream:
        stream.write(unbalanced)

    # The clock gate that the good run saw holding most often passes its
    # clock through a plain buffer, so its bank loads with the enable low.
    # The cell keeps the gate's pins, or the trace would see a free clock.
    opened = max(gates, key=lambda gate: (gates[gate]["held"], gates[gate]["registers"]))
    with open(f"{folder}/gate_open.v", "w") as stream:
        stream.write(swap_cell(text, opened, "scan_fault_open_gate"))
    with open(f"{folder}/gate_open_cells.v", "w") as stream:
        stream.write("// Generated by tests/cases/checks/scan_shift/faults.py: a clock gate that passes CLK to\n"
                     "// GCLK through a plain buffer, whatever GATE and SCE are\n"
                     "module scan_fault_open_gate (GCLK, GATE, CLK, SCE);\n"
                     "  output GCLK;\n"
                     "  input GATE, CLK, SCE;\n"
                     "  buf (GCLK, CLK);\n"
                     "endmodule\n")

    # The bank gate that the good run saw loading most often gets its enable
    # tied low. Its bank then holds in every capture, which the rule allows,
    # but the gate is never seen open and its enable is stuck.
    stuck = max((gate for gate in gates if gates[gate]["registers"] and gates[gate]["loaded"]
                 and not re.search(r"u_\w*clock_gate/", gate)),
                key=lambda gate: (gates[gate]["loaded"], gates[gate]["registers"]))
    with open(f"{folder}/gate_stuck.v", "w") as stream:
        stream.write(reconnect(text, stuck, "GATE", "1'b0"))
    print(f"faults: {middle} without scan enable, {latch} left out, {victim} capturing from a floating net, "
          f"{unchained} on no chain, {spare} as a spare, {used} clocked beside {host} and then chained before "
          f"{successor}, {moved} flip-flops moved from chain 3 to chain 4, {opened} open in the capture, "
          f"{stuck} stuck closed")


if __name__ == "__main__":
    main()

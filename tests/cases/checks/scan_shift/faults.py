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
    instance, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*?)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"faults: {name} has no pin {pin}")
    return text[:start] + instance + text[end:]


def connection(text, name, pin):
    start, end = block(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", text[start:end])
    if not match:
        sys.exit(f"faults: {name} has no pin {pin}")
    return match.group(1)


def add(text, instance):
    end = text.rindex("endmodule")
    return text[:end] + instance + text[end:]


def main():
    netlist, chains_file, folder = sys.argv[1:]
    text = open(netlist).read()
    chains = json.load(open(chains_file))["chains"]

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
    print(f"faults: {middle} without scan enable, {latch} left out, {victim} capturing from a floating net, "
          f"{unchained} on no chain, {spare} as a spare")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock gates of the RTL and the registers behind each, from Yosys's flat JSON of the design."""
import argparse
import collections
import json
import re
import subprocess
import sys

FLOPS = {"$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$dffsr"}


def fail(message):
    print(f"gate banks: FAIL, {message}")
    sys.exit(1)


def flatten(files, libs, top, out):
    reads = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    script = (f"{reads} read_slang --top {top} {' '.join(files)}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys ended with %d: %s" % (result.returncode, result.stderr.strip()[-400:]))


def unit_of(path):
    return path.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="odc")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--json-out", required=True, help="the flat design, written here")
    parser.add_argument("--out", required=True, help="gates and their banks as JSON")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    flatten(arguments.files, arguments.lib, arguments.top, arguments.json_out)
    module = json.load(open(arguments.json_out))["modules"][arguments.top]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit][0].startswith("$")):
                names[bit] = (name, index, len(net["bits"]))

    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == arguments.gate_cell:
            path = re.sub(r"\.u_icg$", "", name)
            gates[cell["connections"]["GCLK"][0]] = path
    if not gates:
        fail(f"no {arguments.gate_cell} in the design")

    banks = collections.defaultdict(lambda: {"bits": 0, "registers": collections.Counter()})
    roots = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        clock = cell["connections"]["CLK"][0]
        width = len(cell["connections"]["Q"])
        first = names.get(cell["connections"]["Q"][0])
        register = first[0] if first else name
        if clock in gates:
            bank = banks[gates[clock]]
            bank["bits"] += width
            bank["registers"][register] += width
        else:
            root = names.get(clock, ("?", 0, 1))[0]
            roots[root] += width
    for bit, path in gates.items():
        banks[path]
    result = {
        "gates": [{"gate": path, "unit": unit_of(path), "kind": "unit" if path.endswith("u_clock_gate") or
                   path.endswith("u_core_clock_gate") else "bank", "bits": bank["bits"],
                   "registers": dict(sorted(bank["registers"].items()))}
                  for path, bank in sorted(banks.items())],
        "ungated": dict(roots),
    }
    json.dump(result, open(arguments.out, "w"), indent=1)
    bank_bits = sum(g["bits"] for g in result["gates"] if g["kind"] == "bank")
    unit_bits = sum(g["bits"] for g in result["gates"] if g["kind"] == "unit")
    free_bits = sum(roots.values())
    total = bank_bits + unit_bits + free_bits
    print(f"gates: {sum(1 for g in result['gates'] if g['kind'] == 'bank')} bank, "
          f"{sum(1 for g in result['gates'] if g['kind'] == 'unit')} unit")
    print(f"register bits: {total}; behind a bank gate {bank_bits} ({100.0 * bank_bits / total:.1f}%), "
          f"on a unit gate {unit_bits}, ungated {free_bits}")


if __name__ == "__main__":
    main()

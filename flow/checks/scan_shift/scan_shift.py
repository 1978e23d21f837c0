#!/usr/bin/env python3
"""Stimulus for the scan shift bench, and the judgement of what it recorded."""

import argparse
import json
import os
import random
import sys

MARGIN = 64


def plan(chains):
    longest = max(chain["length"] for chain in chains)
    load = longest + MARGIN
    unload = longest + MARGIN
    return load, unload


def write_stimulus(arguments):
    chains = json.load(open(arguments.chains))["chains"]
    load, unload = plan(chains)
    generator = random.Random(arguments.seed)
    with open(arguments.out, "w") as stream:
        for cycle in range(load + 1 + unload):
            capture = cycle == load
            byte = 0 if capture else generator.getrandbits(8)
            stream.write(f"{(0 if capture else 0x100) | byte:03x}\n")
    print(load + 1 + unload)


def read_lines(path, width):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != width:
                raise ValueError(f"{path} line {number} cannot be read: {line.strip()!r}")
            rows.append(fields)
    return rows


def judge(arguments):
    for path in (arguments.chains, arguments.stimulus, arguments.record):
        if not os.path.isfile(path):
            print(f"scan shift: FAIL, {path} is missing")
            return 1
    report = json.load(open(arguments.chains))
    chains = report["chains"]
    load, unload = plan(chains)
    stimulus = [int(line, 16) for line in open(arguments.stimulus)]
    try:
        record = read_lines(arguments.record, 8)
    except ValueError as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    if len(record) != load + 1 + unload or len(stimulus) != len(record):
        print(f"scan shift: FAIL, {len(record)} cycles recorded of {load + 1 + unload}")
        return 1

    def bit_in(cycle, chain):
        return str((stimulus[cycle] >> chain) & 1)

    def bit_out(cycle, chain):
        return record[cycle][1][7 - chain]

    failures = []
    rows = []
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        inverted = "1" if chain["output_inverted"] else "0"

        def shifted(first, last, delay):
            """Whether scan_out, over cycles first to last, repeats scan_in delayed by delay cycles."""
            return all(bit_out(cycle, index) == str(int(bit_in(cycle - delay, index)) ^ int(inverted))
                       for cycle in range(first, last))

        # shift latency: the only delay at which the output repeats the input
        delays = [delay for delay in range(1, load - MARGIN // 2) if shifted(delay, load, delay)]
        shift_ok = delays == [length]

        # captured values, last flip-flop first
        unload_start = load + 1
        unknown, masked = [], 0
        for position in range(length):
            value = bit_out(unload_start + position, index)
            if value in "01":
                continue
            flop = flops[length - 1 - position]
            if flop.get("after_macro"):
                masked += 1
            else:
                unknown.append(flop["name"])

        # the chain shifts again after the capture
        reload_ok = shifted(unload_start + length, unload_start + unload, length)

        measured = ",".join(map(str, delays)) or "none"
        rows.append((index, length, chain["lockups"], measured, len(unknown), masked, "yes" if reload_ok else "no"))
        if not delays:
            failures.append(f"chain {index}: the output never repeats the input, expected after {length} cycles")
        elif not shift_ok:
            failures.append(f"chain {index}: the output repeats the input after {measured} cycles, expected {length}")
        if unknown:
            failures.append(f"chain {index}: {len(unknown)} captured values are unknown, such as {unknown[0]}")
        if not reload_ok:
            failures.append(f"chain {index}: does not shift after the capture")

    print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'latency':>7} {'X':>4} {'macro X':>7} {'reshift':>7}")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>6} {row[2]:>7} {row[3]:>7} {row[4]:>4} {row[5]:>7} {row[6]:>7}")
    for failure in failures:
        print(failure)
    if failures:
        print("scan shift: FAIL")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains shift in exactly their length and capture no unknown value")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--seed", type=int, default=1)
    stimulus.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--stimulus", required=True)
    verdict.add_argument("--record", required=True)
    arguments = parser.parse_args()
    if arguments.command == "stimulus":
        write_stimulus(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

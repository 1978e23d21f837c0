#!/usr/bin/env python3
"""Stimulus and probes for the scan shift bench, and the judgement of what it recorded."""

import argparse
import json
import os
import random
import re
import sys

import enables

MARGIN = 64
PROBES_PER_LINE = 64
MAXIMUM_CAPTURES = 24
MAXIMUM_TARGETED = 16

# Fraction of flip-flops loaded with 1 before each capture. Sparse loads
# leave most units idle with their gates closed, and dense ones wake them.
# Loads of all zeros or all ones are the same in every round, so only the
# first round has them.
FIRST_DENSITIES = (0, 1 / 256, 1 / 64, 1 / 16, 1 / 4, 3 / 4, 1)
LATER_DENSITIES = (1 / 128, 1 / 32, 1 / 8, 1 / 2, 7 / 8)


def plan(chains):
    """Shift cycles between two captures: the longest chain and a margin."""
    return max(chain["length"] for chain in chains) + MARGIN


def flops_of(chain):
    return [element for element in chain["elements"] if element["kind"] == "flop"]


def loaded_state(run, cycle, chain):
    """Values that the flip-flops of a chain held before a capture, first flip-flop first."""
    return [run.bit_in(cycle - 1 - position, chain["chain"]) ^ flop["inverted"]
            for position, flop in enumerate(flops_of(chain))]


def captured_state(run, cycle, chain):
    """Values that the flip-flops of a chain captured in a cycle, first flip-flop first; unknown as 0."""
    length = chain["length"]
    state = []
    for position, flop in enumerate(flops_of(chain)):
        out = run.bit_out(cycle + length - position, chain["chain"])
        state.append(int(out) ^ chain["output_inverted"] ^ flop["inverted"] if out in "01" else 0)
    return state


def write_stimulus(arguments):
    report = json.load(open(arguments.chains))
    chains = report["chains"]
    segment = plan(chains)
    generator = random.Random(arguments.round)

    def random_bytes(count):
        return [0x100 | generator.getrandbits(8) for _ in range(count)]

    def load(states):
        """Shift cycles that leave each chain's flip-flops in the given state."""
        lines = random_bytes(MARGIN)
        loads = [0x100] * (segment - MARGIN)
        for chain, state in zip(chains, states):
            for position, flop in enumerate(flops_of(chain)):
                loads[len(loads) - 1 - position] |= (state[position] ^ flop["inverted"]) << chain["chain"]
        return lines + loads

    def sparse(density):
        return [[int(generator.random() < density) for _ in range(chain["length"])] for chain in chains]

    # The first load is random, for the shift latency. Each later round also
    # loads the states that the previous round's other loads captured, so
    # each goes on one functional cycle, because some gates close only a
    # cycle or two after a reset or a burst. A state that no longer changes,
    # or that another capture already reached, is not loaded again.
    captures = [{"load": "random"}]
    densities = FIRST_DENSITIES if arguments.round == 1 else LATER_DENSITIES
    captures += [{"load": "density", "density": density, "state": sparse(density)} for density in densities]
    previous = []
    if arguments.round > 1:
        previous = [Round(arguments.folder, number, report) for number in range(1, arguments.round)]
        last = previous[-1]
        for index, origin in enumerate(last.origins):
            cycle = last.captures[index]
            state = [captured_state(last, cycle, chain) for chain in chains]
            if origin["load"] in ("random", "targeted") or state == [loaded_state(last, cycle, chain)
                                                                       for chain in chains]:
                continue
            if any(state == capture["state"] for capture in captures[1:]):
                continue
            if len(captures) < MAXIMUM_CAPTURES:
                captures.append({"load": "captured", "round": arguments.round - 1, "capture": index + 1,
                                 "state": state})

    # From the second round on, each gate not yet seen closed and open (and
    # for a bank, holding and loading a changed input) gets a load and input
    # levels that the solver finds for it, with the rest of the load and the
    # inputs random.
    seen = Capture(report)
    for run in previous:
        seen.add(run)
    try:
        decided = unreachable(arguments.folder, arguments.round - 1)
    except ValueError as error:
        print(f"scan shift: FAIL, {error}", file=sys.stderr)
        return 1
    targets = [target for target in seen.wanted() if target not in decided]
    loads, blocked, undecided = [], {}, []
    if previous and targets:
        try:
            loads, blocked, undecided = enables.plan(arguments.cones, targets, MAXIMUM_TARGETED, generator)
        except enables.NetlistError as error:
            print(f"scan shift: FAIL, {error}", file=sys.stderr)
            return 1
    for target in loads:
        state = sparse(1 / 2)
        for (chain, position), level in target["state"].items():
            state[chain][position] = level
        captures.append({"load": "targeted", "targets": target["targets"], "state": state,
                         "inputs": target["inputs"]})
    with open(os.path.join(arguments.folder, f"targets_{arguments.round}.json"), "w") as stream:
        json.dump({"targets": len(targets) if previous else 0, "loads": len(loads),
                   "unreachable": [[gate, way, reason, stuck] for (gate, way), (reason, stuck) in blocked.items()],
                   "undecided": [list(target) for target in undecided]}, stream, indent=1)

    lines = random_bytes(segment)
    for index, capture in enumerate(captures):
        lines.append(0)
        if index + 1 < len(captures):
            lines += load(captures[index + 1]["state"])
        else:
            lines += random_bytes(segment)
    with open(os.path.join(arguments.folder, f"stimulus_{arguments.round}.hex"), "w") as stream:
        stream.writelines(f"{line:03x}\n" for line in lines)

    # input levels of each capture, first port in the most significant bits
    ports = json.load(open(arguments.cones + ".json"))["inputs"]
    width = sum(max(bits, 1) for _, bits in ports)
    with open(os.path.join(arguments.folder, f"inputs_{arguments.round}.hex"), "w") as stream:
        for capture in captures:
            chosen = capture.get("inputs", {})
            vector = 0
            for name, bits in ports:
                for bit in range(max(bits, 1) - 1, -1, -1):
                    level = chosen.get((name, bit), generator.getrandbits(1))
                    vector = (vector << 1) | level
            stream.write(f"{vector:0{(width + 3) // 4}x}\n")
    with open(os.path.join(arguments.folder, f"stimulus_{arguments.round}.json"), "w") as stream:
        json.dump([{key: value for key, value in capture.items() if key not in ("state", "inputs")}
                   for capture in captures], stream)
    print(len(lines))
    return 0


def write_probes(arguments):
    report = json.load(open(arguments.chains))
    references = [f"dut.\\{gate} .GATE" for gate in report["clock_gates"]]
    references += [f"dut.\\{flop['name']} .D" for chain in report["chains"] for flop in flops_of(chain)]
    with open(arguments.out, "w") as stream:
        stream.write(f"// Generated by scan_shift.py probes from {report['netlist']}\n\n")
        stream.write("task automatic probe_capture(input int stream, input int cycle);\n")
        stream.write('  $fwrite(stream, "%0d ", cycle);\n')
        for first in range(0, len(references), PROBES_PER_LINE):
            listed = ",\n    ".join(references[first:first + PROBES_PER_LINE])
            stream.write(f'  $fwrite(stream, "%b", {{\n    {listed}}});\n')
        stream.write('  $fwrite(stream, "\\n");\nendtask\n')

    # the input ports that the captures drive, connected to the block by name
    ports = json.load(open(arguments.cones + ".json"))["inputs"]
    width = sum(max(bits, 1) for _, bits in ports)
    with open(arguments.inputs, "w") as stream:
        stream.write(f"// Generated by scan_shift.py probes from {report['netlist']}\n\n")
        stream.write(f"localparam int INPUT_BITS = {width};\n\n")
        for name, bits in ports:
            vector = f"[{bits - 1}:0] " if bits else ""
            stream.write(f"logic {vector}{name} = '0;\n")
        stream.write("\ntask automatic drive_inputs(input logic [INPUT_BITS-1:0] levels);\n")
        listed = ",\n    ".join(name for name, _ in ports)
        stream.write(f"  {{\n    {listed}}} = levels;\nendtask\n")


def read_lines(path, width):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != width:
                raise ValueError(f"{path} line {number} cannot be read: {line.strip()!r}")
            rows.append(fields)
    return rows


class Round:
    """The files of one simulation: stimulus, scan_out record and capture probes."""

    def __init__(self, folder, number, report):
        self.number = number
        paths = [os.path.join(folder, f"{kind}_{number}.{suffix}")
                 for kind, suffix in (("stimulus", "hex"), ("record", "txt"), ("probe", "txt"), ("stimulus", "json"))]
        for path in paths:
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
        self.stimulus = [int(line, 16) for line in open(paths[0])]
        self.origins = json.load(open(paths[3]))
        self.record = read_lines(paths[1], 8)
        if len(self.record) != len(self.stimulus):
            raise ValueError(f"{len(self.record)} cycles recorded of {len(self.stimulus)} in round {number}")
        self.captures = [cycle for cycle, line in enumerate(self.stimulus) if not line >> 8]
        if len(self.captures) != len(self.origins):
            raise ValueError(f"round {number} has {len(self.captures)} capture cycles of {len(self.origins)}")
        width = len(report["clock_gates"]) + sum(len(flops_of(chain)) for chain in report["chains"])
        self.probes = read_lines(paths[2], width)
        cycles = [int(cycle) for cycle, _ in self.probes]
        if cycles != self.captures:
            raise ValueError(f"round {number} probed cycles {cycles[:4]} but captured in {self.captures[:4]}")

    def bit_in(self, cycle, chain):
        return (self.stimulus[cycle] >> chain) & 1

    def bit_out(self, cycle, chain):
        return self.record[cycle][1][7 - chain]


class Capture:
    """What the clock gates and registers did in the capture cycles seen so far."""

    def __init__(self, report):
        self.report = report
        self.gates = report["clock_gates"]
        self.bank = {gate: 0 for gate in self.gates}
        for chain in report["chains"]:
            for flop in flops_of(chain):
                if flop["gates"] and not flop["clock_inverted"]:
                    self.bank[flop["gates"][0]] += 1
        # captures with each gate's enable low and high, and those in which
        # some register of its bank had an input different from its load, so
        # that holding and loading could be told apart
        self.counts = {way: {gate: 0 for gate in self.gates} for way in ("low", "held", "high", "loaded")}
        self.breaks = {}
        self.judged = {"hold": 0, "load": 0, "free": 0}
        self.missed_targets = []
        self.targeted = 0
        self.unknown_enable = 0
        self.unknown_captures = 0
        self.captures = 0

    def seen(self, way):
        return [gate for gate in self.gates if self.counts[way][gate]]

    def add(self, run):
        gate_count = len(self.gates)
        for index, cycle in enumerate(run.captures):
            self.captures += 1
            bits = run.probes[index][1]
            enable = dict(zip(self.gates, bits[:gate_count]))
            shown = {"held": set(), "loaded": set()}
            broken = set()
            offset = gate_count
            for chain in self.report["chains"]:
                number, length = chain["chain"], chain["length"]
                flops = flops_of(chain)
                for position, flop in enumerate(flops):
                    data = bits[offset + position]
                    if flop["clock_inverted"]:
                        continue
                    polarity = flop["inverted"]
                    loaded = str(run.bit_in(cycle - 1 - position, number) ^ polarity)
                    out = run.bit_out(cycle + length - position, number)
                    captured = str(int(out) ^ chain["output_inverted"] ^ polarity) if out in "01" else out
                    if out not in "01" and not flop.get("after_macro"):
                        self.unknown_captures += 1
                    levels = [enable[gate] for gate in flop["gates"]]
                    if "0" in levels:
                        rule, expected = "hold", loaded
                    elif all(level == "1" for level in levels):
                        rule, expected = "load", data
                    else:
                        self.unknown_enable += 1
                        continue
                    if expected not in "01":
                        continue
                    self.judged[rule if flop["gates"] else "free"] += 1
                    if captured != expected:
                        key = (flop["gates"][0] if flop["gates"] else "", rule)
                        self.breaks.setdefault(key, []).append((run.number, index + 1, flop["name"]))
                        broken.update(flop["gates"][:1])
                    if flop["gates"] and data in "01" and data != loaded:
                        shown["held" if rule == "hold" else "loaded"].add(flop["gates"][0])
                offset += len(flops)
            origin = run.origins[index]
            if origin["load"] == "targeted":
                self.targeted += 1
                for gate, way in origin["targets"]:
                    level = "0" if way in ("low", "held") else "1"
                    if enable[gate] != level or (way in shown and gate not in shown[way] - broken):
                        self.missed_targets.append((run.number, index + 1, gate, way))
            for gate, level in enable.items():
                if level in "01":
                    self.counts["low" if level == "0" else "high"][gate] += 1
            for way, gates in shown.items():
                for gate in gates - broken:
                    self.counts[way][gate] += 1

    def progress(self):
        return tuple(len(self.seen(way)) for way in ("low", "held", "high", "loaded"))

    def wanted(self):
        """Gates and ways not yet seen: the enable low and high, and for a gate with registers on the
        chains, also holding and loading a changed input."""
        found = []
        for gate in self.gates:
            ways = enables.WAYS if self.bank[gate] else ("low", "high")
            found += [(gate, way) for way in ways if not self.counts[way][gate]]
        return found

    def complete(self, unreachable=()):
        return all(target in unreachable for target in self.wanted())

    def problems(self):
        found = []
        for (gate, rule), registers in sorted(self.breaks.items()):
            where = f"gate {gate}" if gate else "free clock"
            if rule == "hold":
                what = "loaded their input with the enable low instead of holding"
            elif gate:
                what = "did not load their input with the enable high"
            else:
                what = "did not load their input"
            run, capture, name = registers[0]
            names = {name for _, _, name in registers}
            captures = {(run, capture) for run, capture, _ in registers}
            found.append(f"{where}: {plural(len(names), 'register')} {what} in {plural(len(captures), 'capture')}, "
                         f"such as {name} (round {run}, capture {capture})")
        for run, capture, gate, way in self.missed_targets:
            found.append(f"gate {gate}: the load of round {run}, capture {capture} was solved for it to be seen "
                         f"{WAY_WORDS[way]}, and the simulation does not show it")
        if not self.seen("held"):
            found.append("no clock gate was seen holding its bank with the enable low")
        if not self.seen("loaded"):
            found.append("no clock gate was seen loading its bank with the enable high")
        return found


WAY_WORDS = {"low": "with the enable low", "high": "with the enable high", "held": "holding a changed input",
             "loaded": "loading a changed input"}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def some(names, count=3):
    listed = ", ".join(names[:count])
    return listed + (f" and {len(names) - count} more" if len(names) > count else "")


def unreachable(folder, rounds):
    """Gates and ways that no load and input levels show in the capture, with the reason and
    whether the enable is stuck, and those that the solver could not decide in its time, with
    None."""
    found = {}
    for number in range(1, rounds + 1):
        path = os.path.join(folder, f"targets_{number}.json")
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
        targets = json.load(open(path))
        for gate, way, reason, stuck in targets["unreachable"]:
            found[(gate, way)] = (reason, stuck)
        for gate, way in targets["undecided"]:
            found[(gate, way)] = None
    return found


def gate_kind(gate):
    """A unit's own gate, or a bank's gate inside the unit."""
    return "unit" if re.search(r"(^|/)u_\w*clock_gate/[^/]+$", gate) else "bank"


def load_rounds(arguments, report):
    return [Round(arguments.folder, number, report) for number in range(1, arguments.rounds + 1)]


def settled(arguments):
    """Exit 0 once every gate has been seen closed and open, and holding and loading where it has
    registers, or shown unreachable; once a register has broken the rule, captured an unknown
    value or missed its solved load; or once a round after the second shows nothing new."""
    report = json.load(open(arguments.chains))
    try:
        rounds = load_rounds(arguments, report)
        blocked = unreachable(arguments.folder, arguments.rounds)
    except ValueError as error:
        print(error)
        return 0
    capture = Capture(report)
    for run in rounds[:-1]:
        capture.add(run)
    before = capture.progress()
    capture.add(rounds[-1])
    low, held, high, loaded = capture.progress()
    print(f"round {arguments.rounds}: {capture.captures} captures, of {len(capture.gates)} clock gates {low} seen "
          f"with the enable low and {high} with it high, {held} holding and {loaded} loading")
    if capture.complete(blocked) or capture.breaks \
            or capture.unknown_captures or capture.missed_targets:
        return 0
    return 0 if arguments.rounds >= 3 and capture.progress() == before else 1


def judge(arguments):
    if not os.path.isfile(arguments.chains):
        print(f"scan shift: FAIL, {arguments.chains} is missing")
        return 1
    report = json.load(open(arguments.chains))
    chains = report["chains"]
    segment = plan(chains)
    try:
        rounds = load_rounds(arguments, report)
    except ValueError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    failures = []
    rows = []
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        flops = flops_of(chain)
        inverted = int(chain["output_inverted"])
        latencies = set()
        unknown, masked = set(), set()
        reshift_ok = True
        for run in rounds:

            def shifted(first, last, delay):
                """Whether scan_out, over cycles first to last, repeats scan_in delayed by delay cycles."""
                return all(run.bit_out(cycle, index) == str(run.bit_in(cycle - delay, index) ^ inverted)
                           for cycle in range(first, last))

            # shift latency: the only delay at which the output repeats the input
            load = run.captures[0]
            delays = [delay for delay in range(1, load - MARGIN // 2) if shifted(delay, load, delay)]
            measured = ",".join(map(str, delays)) or "none"
            latencies.add(measured)
            if not delays:
                failures.append(f"chain {index}: the output never repeats the input, expected after {length} cycles")
            elif delays != [length]:
                failures.append(f"chain {index}: the output repeats the input after {measured} cycles, "
                                f"expected {length}")

            for capture in run.captures:
                # captured values, last flip-flop first
                unload_start = capture + 1
                for position in range(length):
                    if run.bit_out(unload_start + position, index) in "01":
                        continue
                    flop = flops[length - 1 - position]
                    (masked if flop.get("after_macro") else unknown).add(flop["name"])

                # the chain shifts again after the capture
                reshift_ok &= shifted(unload_start + length, min(unload_start + segment, len(run.record)), length)

        rows.append((index, length, chain["lockups"], "/".join(sorted(latencies)), len(unknown), len(masked),
                     "yes" if reshift_ok else "no"))
        if unknown:
            failures.append(f"chain {index}: {len(unknown)} captured values are unknown, such as {sorted(unknown)[0]}")
        if not reshift_ok:
            failures.append(f"chain {index}: does not shift after the capture")

    print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'latency':>7} {'X':>4} {'macro X':>7} {'reshift':>7}")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>6} {row[2]:>7} {row[3]:>7} {row[4]:>4} {row[5]:>7} {row[6]:>7}")
    for failure in dict.fromkeys(failures):
        print(failure)
    captures = sum(len(run.captures) for run in rounds)
    if failures:
        print("scan shift: FAIL")
    else:
        print(f"scan shift: PASS, {len(chains)} chains shift in exactly their length and capture no unknown value")

    # hold and load behind the clock gates
    capture = Capture(report)
    for run in rounds:
        capture.add(run)
    gates = capture.gates
    counts = capture.counts
    width = max([len(gate) for gate in gates] + [10])
    print(f"{'clock gate':<{width}} {'registers':>9} {'low':>4} {'held':>4} {'high':>4} {'loaded':>6}")
    for gate in gates:
        print(f"{gate:<{width}} {capture.bank[gate]:>9} {counts['low'][gate]:>4} {counts['held'][gate]:>4} "
              f"{counts['high'][gate]:>4} {counts['loaded'][gate]:>6}")
    print(f"registers judged over {captures} captures in {plural(len(rounds), 'round')}, "
          f"{capture.targeted} of them loaded for chosen gates: "
          f"{capture.judged['hold']} holds, "
          f"{capture.judged['load']} loads behind an open gate, {capture.judged['free']} loads on a free clock, "
          f"{capture.unknown_enable} left out for an unknown enable")
    empty = [gate for gate in gates if not capture.bank[gate]]
    if empty:
        print(f"clock gates with no register on the chains: {some(empty)}")
    with open(os.path.join(arguments.folder, "gates.json"), "w") as stream:
        json.dump({gate: dict(registers=capture.bank[gate], **{way: counts[way][gate] for way in counts})
                   for gate in gates}, stream, indent=1)

    # gates seen closed and open, by unit and kind
    try:
        blocked = unreachable(arguments.folder, len(rounds))
    except ValueError as error:
        print(f"scan capture: FAIL, {error}")
        return 1
    groups = {}
    for gate in gates:
        for key in ((gate.split("/")[0], gate_kind(gate)), ("all", gate_kind(gate))):
            row = groups.setdefault(key, [0, 0, 0, 0])
            row[0] += 1
            row[1] += bool(counts["low"][gate])
            row[2] += bool(counts["high"][gate])
            row[3] += bool(counts["low"][gate] and counts["high"][gate])
    print(f"{'unit':<8} {'kind':<5} {'gates':>5} {'closed':>6} {'open':>5} {'both':>5}")
    for (unit, kind), row in sorted(groups.items(), key=lambda item: (item[0][0] == "all", item[0])):
        print(f"{unit:<8} {kind:<5} {row[0]:>5} {row[1]:>6} {row[2]:>5} {row[3]:>5}")

    # What was never seen, with the solver's reason where it found one. A
    # gate that the capture cannot show closed or open for a reason of the
    # test mode is named, and one whose enable is stuck, or that was never
    # seen for no known reason, fails.
    problems = capture.problems()
    for way in enables.WAYS:
        missed = [gate for gate in gates if not counts[way][gate] and (capture.bank[gate] or way in ("low", "high"))]
        unexplained = []
        for gate in missed:
            found = blocked.get((gate, way), "")
            if found:
                print(f"never seen {WAY_WORDS[way]}: {gate}, because {found[0]}")
                if found[1]:
                    problems.append(f"gate {gate}: {found[0]}")
            elif found is None:
                print(f"never seen {WAY_WORDS[way]}: {gate}, the solver gave no answer within "
                      f"{enables.SOLVER_TIMEOUT} s")
            if not found:
                unexplained.append(gate)
        if unexplained and way in ("low", "high"):
            why = "no load was solved for them before the rounds stopped" if len(rounds) == 1 \
                else "no reason was found"
            problems.append(f"{plural(len(unexplained), 'clock gate')} never seen {WAY_WORDS[way]}, and {why}, "
                            f"such as {some(unexplained)}")
        elif unexplained and any((gate, way) not in blocked for gate in unexplained):
            print(f"never seen {WAY_WORDS[way]}: {some([gate for gate in unexplained if (gate, way) not in blocked])}")
    for problem in problems:
        print(problem)
    low, held, high, loaded = capture.progress()
    summary = (f"of {len(gates)} clock gates {low} seen with the enable low and {high} with it high "
               f"over {captures} captures, {held} holding and {loaded} loading a changed input")
    if problems:
        print(f"scan capture: FAIL, {summary}")
    else:
        print(f"scan capture: PASS, {summary}, and every register held or loaded as its gate says")
    return 1 if failures or problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--folder", required=True)
    stimulus.add_argument("--round", type=int, required=True)
    stimulus.add_argument("--cones", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("--chains", required=True)
    probes.add_argument("--cones", required=True)
    probes.add_argument("--out", required=True)
    probes.add_argument("--inputs", required=True)
    for name in ("settled", "judge"):
        command = commands.add_parser(name)
        command.add_argument("--chains", required=True)
        command.add_argument("--folder", required=True)
        command.add_argument("--rounds", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "stimulus":
        return write_stimulus(arguments)
    if arguments.command == "probes":
        write_probes(arguments)
        return 0
    if arguments.command == "settled":
        return settled(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

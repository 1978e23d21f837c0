#!/usr/bin/env python3
"""Clock gate enables in the scan capture cycle, and loads that open or close each gate."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, NetlistError, fail  # noqa: E402

# Levels that scan_shift_tb.sv holds in the capture cycle. Every other input
# port is driven by the stimulus, and clocks and scan_in have no level that
# the capture could use.
HELD = {"scan_mode": 1, "scan_en": 0, "rst_n": 1, "aresetn": 1, "trst_n": 0, "tms": 0, "tdi": 0}
LEVELLESS = ("clk", "aclk", "tck", "scan_in")

# seconds for one query; a target that takes longer is left undecided
SOLVER_TIMEOUT = 30

MACRO = "RM_IHPSG13_"
FLOPS = ("sg13g2_df", "sg13g2_sdf")

# what a source of unknown level is, as the reasons name it
UNKNOWN_KINDS = {
    "macro": "a known output of the macros",
    "tap": "a TAP register, which is held in reset",
    "off_chain": "a register that the chains do not load",
    "latch": "a latch output",
    "clock": "a clock net",
    "levelless": "a level on a clock or scan_in port",
    "floating": "an undriven net",
}


# Liberty functions

def read_liberty(path):
    """Output functions of each cell, and whether the cell holds state."""
    text = open(path).read()
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group(0) == "}":
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            group, name, attributes = stack.pop()
            if group == "pin" and stack and stack[-1][0] == "cell":
                stack[-1][2].setdefault("pins", {})[name] = attributes
            elif group in ("ff", "latch", "statetable") and stack and stack[-1][0] == "cell":
                stack[-1][2]["sequential"] = True
            elif group == "cell":
                pins = attributes.get("pins", {})
                outputs = {pin: pins[pin].get("function") for pin in pins if pins[pin].get("direction") == "output"}
                sequential = attributes.get("sequential", False) or any("state_function" in pins[pin] for pin in pins)
                cells[name] = {"outputs": outputs, "sequential": sequential}
        elif stack:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    return cells


def parse_function(text):
    """A Liberty function as a tree: ("pin", name), ("const", 0 or 1), or (operator, operands...)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        symbol = take() if peek() is not None else None
        if symbol == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced parentheses in {text!r}")
            return node
        if symbol in ("0", "1"):
            return ("const", int(symbol))
        if symbol is None or not re.fullmatch(r"[A-Za-z_]\w*", symbol):
            raise NetlistError(f"cannot read the function {text!r}")
        return ("pin", symbol)

    tree = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read the function {text!r}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(operand) for operand in tree[1:]))


def dual_rail(tree, rails):
    """SMT terms that are true where a function is known 1 and known 0. Unknown inputs make both
    false, which is as pessimistic as the simulator and never claims a level that it would not show."""
    kind = tree[0]
    if kind == "pin":
        return rails(tree[1])
    if kind == "const":
        return ("true", "false") if tree[1] else ("false", "true")
    operands = [dual_rail(operand, rails) for operand in tree[1:]]
    if kind == "not":
        return operands[0][1], operands[0][0]
    if kind == "and":
        return f"(and {' '.join(h for h, _ in operands)})", f"(or {' '.join(l for _, l in operands)})"
    if kind == "or":
        return f"(or {' '.join(h for h, _ in operands)})", f"(and {' '.join(l for _, l in operands)})"
    high, low = operands[0]
    for other_high, other_low in operands[1:]:
        high, low = (f"(or (and {high} {other_low}) (and {low} {other_high}))",
                     f"(or (and {high} {other_high}) (and {low} {other_low}))")
    return high, low


# cones

def input_ports(path):
    """Input ports of the netlist in declaration order, with their widths."""
    ports = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 0
                ports.append((match.group(3), width))
            elif re.match(r"\s*(wire|sg13g2_|RM_|\\)", line):
                break
    return ports


def port_bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def build(arguments):
    report = json.load(open(arguments.chains))
    netlist = Netlist(arguments.netlist, arguments.models)
    liberty = read_liberty(arguments.liberty)
    ports = input_ports(arguments.netlist)
    if not ports:
        raise NetlistError(f"no input port found in {arguments.netlist}")
    missing = [name for name in HELD if name not in dict(ports)]
    if missing:
        raise NetlistError(f"the held ports {', '.join(missing)} are not inputs of the netlist")
    driven = [(name, width) for name, width in ports if name not in HELD and name not in LEVELLESS]
    port_of = {}
    for name, width in ports:
        for index, bit in enumerate(port_bits(name, width)):
            port_of[bit] = (name, width - 1 - index if width else 0)

    state = {}
    for chain in report["chains"]:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        for position, flop in enumerate(flops):
            if not flop["clock_inverted"]:
                state[netlist.pin(flop["name"], "Q")] = (chain["chain"], position)
    tap = set(report["tap"])

    identifiers = {}
    definitions = []
    variables = {}
    unknown = {}
    functions = {}

    def identifier(net):
        return identifiers.setdefault(net, len(identifiers))

    def source(net, number):
        """Definitions of a net that the cone does not go through."""
        if re.fullmatch(r"1'b[01]", net):
            return ("true", "false") if net.endswith("1") else ("false", "true")
        if net in state:
            chain, position = state[net]
            variables[f"v{number}"] = {"kind": "state", "chain": chain, "position": position}
            return f"v{number}", f"(not v{number})"
        driver = netlist.drivers.get(net)
        if driver is None and net in port_of:
            name, bit = port_of[net]
            if name in HELD:
                level = HELD[name]
                variables[f"v{number}"] = {"kind": "held", "port": name}
                return (f"(ite r_{name} v{number} {'true' if level else 'false'})",
                        f"(ite r_{name} (not v{number}) {'false' if level else 'true'})")
            if name in LEVELLESS:
                kind, what = "levelless", name
            else:
                variables[f"v{number}"] = {"kind": "input", "port": name, "bit": bit}
                return f"v{number}", f"(not v{number})"
        elif driver is None:
            kind, what = "floating", net
        else:
            name, pin = driver
            cell = netlist.cell(name)
            if cell.startswith(MACRO):
                kind = "macro"
            elif cell.startswith(FLOPS):
                kind = "tap" if name in tap else "off_chain"
            elif "GCLK" in netlist.outputs[cell]:
                kind = "clock"
            else:
                kind = "latch"
            what = name
        unknown[f"v{number}"] = (kind, what)
        return f"(and r_{kind} v{number})", f"(and r_{kind} (not v{number}))"

    def fanin(net):
        """Input nets of the combinational cell that drives a net, or None where the cone stops."""
        if net in state:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        cell = netlist.cell(name)
        if cell.startswith((MACRO,) + FLOPS) or "GCLK" in netlist.outputs[cell]:
            return None
        if cell not in liberty:
            raise NetlistError(f"{cell} {name} in an enable cone has no function in the Liberty file")
        if liberty[cell]["sequential"]:
            return None
        function = liberty[cell]["outputs"].get(pin)
        if function is None:
            raise NetlistError(f"{cell} has no function on {pin}")
        if function not in functions:
            tree = parse_function(function)
            functions[function] = (tree, sorted(pins_of(tree)))
        tree, pins = functions[function]
        nets = {}
        for input_pin in pins:
            bits = netlist.instances[name][1].get(input_pin)
            if not bits or len(bits) != 1:
                raise NetlistError(f"{name} has no single net on pin {input_pin}")
            nets[input_pin] = bits[0]
        return tree, nets

    def define(net):
        """Define the rails of a net and of its whole input cone, inputs first."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in identifiers:
                pending.pop()
                continue
            cell = fanin(current)
            if cell is None:
                number = identifier(current)
                high, low = source(current, number)
                definitions.append(f"(declare-const v{number} Bool)")
                definitions.append(f"(define-fun h{number} () Bool {high})")
                definitions.append(f"(define-fun l{number} () Bool {low})")
                pending.pop()
                continue
            tree, nets = cell
            waiting = [bit for bit in nets.values() if bit not in identifiers]
            if waiting:
                pending.extend(waiting)
                continue
            number = identifier(current)
            high, low = dual_rail(tree, lambda pin: (f"h{identifiers[nets[pin]]}", f"l{identifiers[nets[pin]]}"))
            definitions.append(f"(define-fun h{number} () Bool {high})")
            definitions.append(f"(define-fun l{number} () Bool {low})")
            pending.pop()

    def cone_sources(nets):
        """Sources of the cones of some nets."""
        found, seen, stack = set(), set(), list(nets)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = fanin(current)
            if cell is None:
                found.add(f"v{identifiers[current]}")
            else:
                stack.extend(cell[1].values())
        return found

    def describe(sources):
        return {
            "variables": sorted(name for name in sources
                                if name in variables and variables[name]["kind"] in ("state", "input")),
            "held": sorted({variables[name]["port"] for name in sources
                            if variables.get(name, {}).get("kind") == "held"}),
            "unknown": sorted({unknown[name] for name in sources if name in unknown}),
        }

    # The registers behind each gate, as the capture judges them: a gate
    # holds (or loads) where its enable is low (or high) and some register of
    # its bank has a known D that differs from its load.
    banks = {gate: [] for gate in report["clock_gates"]}
    for chain in report["chains"]:
        for flop in chain["elements"]:
            if flop["kind"] == "flop" and flop["gates"] and not flop["clock_inverted"]:
                banks[flop["gates"][0]].append(flop["name"])

    # Copies of a gate share its enable net, so each gate's change term is
    # named by the gate's place in the list rather than by that net.
    gates = {}
    for index, gate in enumerate(report["clock_gates"]):
        net = netlist.pin(gate, "GATE")
        define(net)
        number = identifiers[net]
        changes = []
        for flop in banks[gate]:
            data, out = netlist.pin(flop, "D"), netlist.pin(flop, "Q")
            define(data)
            define(out)
            data, out = identifiers[data], identifiers[out]
            changes.append(f"(or (and h{data} l{out}) (and l{data} h{out}))")
        enable = cone_sources([net])
        bank = enable | cone_sources([netlist.pin(flop, "D") for flop in banks[gate]])
        gates[gate] = {"net": number, "change": f"change_{index}", "registers": len(banks[gate]),
                       "enable": describe(enable), "bank": describe(bank)}
        definitions.append(f"(define-fun change_{index} () Bool (or false {' '.join(changes)}))")

    relax = [f"r_{name}" for name in HELD] + [f"r_{kind}" for kind in UNKNOWN_KINDS]
    with open(arguments.out + ".smt2", "w") as stream:
        stream.write("(set-option :produce-models true)\n(set-option :produce-unsat-cores true)\n")
        stream.write(f"(set-option :timeout {SOLVER_TIMEOUT * 1000})\n")
        stream.writelines(f"(declare-const {flag} Bool)\n" for flag in relax)
        stream.writelines(line + "\n" for line in definitions)
    with open(arguments.out + ".json", "w") as stream:
        json.dump({"netlist": arguments.netlist, "inputs": driven, "held": HELD, "relax": relax,
                   "variables": variables, "gates": gates}, stream, indent=1)
    print(f"enables: {len(gates)} clock gates, {len(identifiers)} nets in the cones of their enables and "
          f"registers, {sum(bool(gate['enable']['unknown']) for gate in gates.values())} enables reach a source "
          f"of unknown level, {sum(width or 1 for _, width in driven)} input bits driven")


# loads that open or close a gate

# Ways in which a capture can show a gate: the enable low or high, and for a
# gate with registers, also some register of its bank with an input that
# differs from its load.
WAYS = ("low", "high", "held", "loaded")


class Solver:
    """An SMT solver on the cones, asked for one capture's load at a time."""

    def __init__(self, base):
        self.cones = json.load(open(base + ".json"))
        try:
            self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise NetlistError(f"the SMT solver z3 cannot be started: {error}")
        self.depth = 0
        with open(base + ".smt2") as stream:
            self.send(stream.read())

    def send(self, commands):
        self.process.stdin.write(commands + '\n(echo "ready")\n')
        self.process.stdin.flush()
        lines = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise NetlistError("the SMT solver stopped: " + " ".join(lines)[-300:])
            if line.strip() == "ready":
                break
            lines.append(line.strip())
        if any(line.startswith("(error") for line in lines):
            raise NetlistError("the SMT solver refused the query: " + " ".join(lines)[:300])
        return lines

    def cone(self, target):
        gate, way = target
        return self.cones["gates"][gate]["enable" if way in ("low", "high") else "bank"]

    # The targets are asserted in scopes, so that the solver sees only their
    # cones. Literals that stood for every gate's cone at once, assumed in
    # each check, made some checks take minutes.
    def enter(self, assertions):
        self.send("(push)\n" + "\n".join(f"(assert {assertion})" for assertion in assertions))
        self.depth += 1

    def leave(self, depth=0):
        if self.depth > depth:
            self.send(f"(pop {self.depth - depth})")
            self.depth = depth

    def solve(self, literals=()):
        """True, False, or None where the solver gave no answer in its time."""
        answer = self.send(f"(check-sat-assuming ({' '.join(literals)}))" if literals else "(check-sat)")
        if answer not in (["sat"], ["unsat"], ["unknown"]):
            raise NetlistError(f"the SMT solver answered {answer[:3]}")
        return {"sat": True, "unsat": False, "unknown": None}[answer[0]]

    def check(self, targets, relaxed=()):
        """Whether some load shows all the targets, with the sources named by the relaxed flags free."""
        self.leave()
        self.enter([self.condition(target) for target in targets]
                   + [f"(not {flag})" for flag in self.cones["relax"] if flag not in relaxed])
        found = self.solve()
        self.leave()
        return found

    def condition(self, target):
        gate, way = target
        number = self.cones["gates"][gate]["net"]
        change = self.cones["gates"][gate]["change"]
        return {"low": f"l{number}", "high": f"h{number}", "held": f"(and l{number} {change})",
                "loaded": f"(and h{number} {change})"}[way]

    def shown(self, targets):
        """The targets that the last answer meets."""
        if not targets:
            return []
        text = " ".join(self.send(f"(get-value ({' '.join(self.condition(target) for target in targets)}))"))
        levels = re.findall(r" (true|false)\)", text)
        if len(levels) != len(targets):
            raise NetlistError("the SMT solver gave no value for some targets")
        return [target for target, level in zip(targets, levels) if level == "true"]

    def values(self, targets, generator):
        """Levels of the sources in the cones of the targets, which the current scope asserts. Each
        source prefers a random level, and only the preferences in the way of the targets are dropped,
        so that the rest of each bank's inputs differ from load to load rather than taking the
        solver's defaults."""
        names = sorted({name for target in targets for name in self.cone(target)["variables"]})
        if not names:
            return {}
        preferred = {name: generator.getrandbits(1) for name in names}
        while True:
            found = self.solve([name if level else f"(not {name})" for name, level in preferred.items()])
            if found:
                break
            core = re.findall(r"\bv\d+", " ".join(self.send("(get-unsat-core)"))) if found is False else []
            if not core and not preferred:
                raise NetlistError("the SMT solver found no load for targets that it had solved")
            for name in core or list(preferred):
                preferred.pop(name, None)
        text = " ".join(self.send(f"(get-value ({' '.join(names)}))"))
        found = dict(re.findall(r"\((v\d+) (true|false)\)", text))
        if set(found) != set(names):
            raise NetlistError("the SMT solver gave no value for some sources")
        return {name: int(found[name] == "true") for name in names}

    def reason(self, target):
        """Why no load shows a gate in one way in the capture cycle, and whether the enable is stuck
        at the other level whatever the capture holds."""
        gate, way = target
        if way in ("held", "loaded"):
            level = ("low" if way == "held" else "high")
            if self.check([(gate, level)]) is False:
                return self.reason((gate, level))[0], False
        cone = self.cone(target)
        flags = [f"r_{port}" for port in cone["held"]] + sorted({f"r_{kind}" for kind, _ in cone["unknown"]})
        single = [flag for flag in flags if self.check([target], [flag])]

        def describe(flag):
            name = flag[2:]
            if name in self.cones["held"]:
                level = self.cones["held"][name]
                return f"{name} at {1 - level}, which the capture holds at {level}"
            sources = [what for kind, what in cone["unknown"] if kind == name]
            listed = ", ".join(sources[:2]) + (f" and {len(sources) - 2} more" if len(sources) > 2 else "")
            return f"{UNKNOWN_KINDS[name]} ({listed})"

        if single:
            return "it needs " + " or ".join(describe(flag) for flag in single), False
        found = self.check([target], flags) if flags else False
        if found:
            return "it needs all of " + "; ".join(describe(flag) for flag in flags), False
        if found is None:
            return f"the solver gave no answer within {SOLVER_TIMEOUT} s with those sources free", False
        if way in ("low", "high"):
            return f"its enable is never {int(way == 'high')} in the netlist", True
        level = "low" if way == "held" else "high"
        return f"every register of its bank has an input equal to its load whenever the enable is {level}", False

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def plan(base, targets, most, generator):
    """Pack the targets, (gate, way) pairs, into at most `most` loads, each with the source levels
    that it needs. Returns the loads, the targets that no load reaches with the reason and whether
    the enable is stuck, and those that the solver could not decide in its time."""
    solver = Solver(base)
    variables = solver.cones["variables"]
    loads, impossible, undecided = [], {}, []
    remaining = []
    for target in targets:
        found = solver.check([target])
        if found:
            remaining.append(target)
        elif found is None:
            undecided.append(target)
        else:
            impossible[target] = solver.reason(target)
    while remaining and len(loads) < most:
        solver.leave()
        solver.enter([f"(not {flag})" for flag in solver.cones["relax"]])
        packed, left, waiting = [], [], list(remaining)
        while waiting:
            target = waiting.pop(0)
            solver.enter([solver.condition(target)])
            if solver.solve() is not True:
                solver.leave(solver.depth - 1)
                left.append(target)
                continue
            packed.append(target)
            # targets that the solver's answer meets already need no check of their own
            shown = solver.shown(waiting)
            if shown:
                solver.enter([solver.condition(other) for other in shown])
                packed += shown
                waiting = [other for other in waiting if other not in shown]
        levels = solver.values(packed, generator)
        load = {"targets": packed, "state": {}, "inputs": {}}
        for name, level in levels.items():
            source = variables[name]
            if source["kind"] == "state":
                load["state"][(source["chain"], source["position"])] = level
            else:
                load["inputs"][(source["port"], source["bit"])] = level
        loads.append(load)
        remaining = left
    solver.close()
    return loads, impossible, undecided


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="path of the cones, without .json or .smt2")
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.liberty, arguments.chains] + arguments.models:
        if not os.path.isfile(path):
            fail(f"enables: FAIL, {path} is missing")
    try:
        build(arguments)
    except NetlistError as error:
        fail(f"enables: FAIL, {error}")


if __name__ == "__main__":
    main()

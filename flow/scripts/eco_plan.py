#!/usr/bin/env python3
"""Plan a functional ECO: compare the released and the patched synthesis
netlists register by register, and write the edits that bring the changed
registers' fan-in cones into the released layout's netlist.

Every net is simulated on the same random values of the registers, macros and
ports, which both netlists share by name. A register has changed where any of
its inputs gets other values. Its new cone is copied from the patched
netlist, and each net of it whose values a net of the released netlist
already has is taken from the layout instead. Synthesis reorders and restructures
logic that the patch did not touch, so structure alone can't be compared. Equal
values on random inputs don't prove equal functions: the equivalence check of
the finished layout against the patched RTL does.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

TOP = "odc"


def kind_of(cell_type):
    # Clock gates count as registers: a changed enable is rewired at the gate,
    # and the registers behind it keep their clock.
    if cell_type.startswith("RM_") or re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", cell_type):
        return "seq"
    if cell_type.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell_type):
        return "phys"
    if re.match(r"sg13g2_(buf|clkbuf|dlygate)", cell_type):
        return "buf"
    return "comb"


def base_type(cell_type):
    """The function of a cell, without its drive strength."""
    return re.sub(r"_\d+$", "", cell_type)


def register_name(name):
    """A register's name without the suffix that synthesis gives its cell."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"][TOP]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[bit] = label
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
                else:
                    self.loads[bit].append(("port", label, None))
        for name, cell in module["cells"].items():
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                pins[pin] = (direction, bits)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, (pin, index))
                    else:
                        self.loads[bit].append(("cell", name, (pin, index)))
            self.cells[name] = (cell["type"], pins)
        self.by_register = {}
        for name, (cell_type, _) in self.cells.items():
            if kind_of(cell_type) == "seq":
                self.by_register[register_name(name)] = name

    def kind(self, name):
        return kind_of(self.cells[name][0])

    def inputs(self, name):
        _, pins = self.cells[name]
        return [(pin, bits) for pin, (direction, bits) in sorted(pins.items()) if direction == "input"]


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
BIASES = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 1 / 32, 31 / 32, 1 / 128, 127 / 128, 0.5, 0.5, 0.5, 0.5)
# A net whose values are this close to a constant is too rare to be told
# from another by simulation: it is never taken from the layout, and a
# register that it feeds is treated as changed.
RARE = 256


def is_rare(value):
    ones = bin(value).count("1")
    return ones < RARE or PATTERNS - ones < RARE


def read_functions(liberty_paths):
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"IQ|int_", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net on random leaf values, keyed by the leaves' names."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def leaf(key):
        """Random values in groups of different bias, so that wide ANDs, ORs
        and equal compares also take both values."""
        generator = random.Random(repr(key))
        value = 0
        group = PATTERNS // len(BIASES)
        for index, ones in enumerate(BIASES):
            bits = 0
            for _ in range(group):
                bits = (bits << 1) | (generator.random() < ones)
            value |= bits << (index * group)
        return value

    def of(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value, pending = self.evaluate(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = value
            stack.pop()
        return self.memo[bit]

    def evaluate(self, bit):
        netlist = self.netlist
        source = netlist.driver.get(bit)
        if source is None:
            return 0, []
        what, name, pin = source
        if what == "port":
            return self.leaf(("port", name)), []
        cell_type = netlist.cells[name][0]
        kind = netlist.kind(name)
        if kind == "seq":
            return self.leaf(("seq", register_name(name), pin)), []
        if kind == "tie":
            return (MASK if "tiehi" in cell_type else 0), []
        inputs = {p: bits[0] for p, bits in netlist.inputs(name)}
        pending = [b for b in inputs.values() if not isinstance(b, str) and b not in self.memo]
        if pending:
            return None, pending
        values = {p: self.of(b) for p, b in inputs.items()}
        function = self.functions.get((cell_type, pin[0]))
        if function is None:
            raise SystemExit(f"ECO PLAN ERROR: no function for {cell_type} pin {pin[0]}")
        return eval(function, {}, values) & MASK, []

    def of_pin(self, name, pin):
        _, pins = self.netlist.cells[name]
        return tuple(self.of(b) for b in pins[pin][1])


class Structure:
    """Structural signature of every net, numbered in a table that both
    netlists share: gates by function with interchangeable inputs in a fixed
    order, buffers left out, down to registers, macros, ports and constants.
    It decides the registers whose inputs are too rare for simulation."""

    def __init__(self, netlist, ids):
        self.netlist = netlist
        self.ids = ids
        self.memo = {}

    def of(self, bit):
        if isinstance(bit, str):
            return self.ids.setdefault(("const", bit), len(self.ids))
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key, pending = self.expand(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = key[1] if key[0] == "via" else self.ids.setdefault(key, len(self.ids))
            stack.pop()
        return self.memo[bit]

    def expand(self, bit):
        netlist = self.netlist
        source = netlist.driver.get(bit)
        if source is None:
            return ("undriven", id(netlist), bit), []
        what, name, pin = source
        if what == "port":
            return ("port", name), []
        kind = netlist.kind(name)
        cell_type = netlist.cells[name][0]
        if kind == "seq":
            return ("seq", register_name(name), pin), []
        if kind == "tie":
            return ("const", "1" if "tiehi" in cell_type else "0"), []
        children = [(p, bits[0]) for p, bits in netlist.inputs(name)]
        pending = [b for _, b in children if not isinstance(b, str) and b not in self.memo]
        if pending:
            return None, pending
        values = [(p, self.of(b) if isinstance(b, str) else self.memo[b]) for p, b in children]
        if kind == "buf":
            return ("via", values[0][1]), []
        return (base_type(cell_type), pin[0], symmetric_form(cell_type, values)), []

    def of_pin(self, name, pin):
        _, pins = self.netlist.cells[name]
        return tuple(self.of(b) for b in pins[pin][1])


def symmetric_form(cell_type, values):
    """Inputs in an order that does not depend on which of a gate's
    interchangeable pins synthesis chose."""
    if "mux" in cell_type:
        return tuple(values)
    plain = []
    groups = defaultdict(list)
    fixed = []
    for pin, value in values:
        numbered = re.match(r"^([A-Z]+)(\d+)$", pin)
        if re.match(r"^[A-Z]$", pin):
            plain.append(value)
        elif numbered:
            groups[numbered.group(1)].append(value)
        else:
            fixed.append((pin, value))
    ordered_groups = sorted(tuple(sorted(group)) for group in groups.values())
    return (tuple(sorted(plain)), tuple(ordered_groups), tuple(fixed))


def tcl_name(name):
    return "{" + name + "}"


class Planner:
    def __init__(self, old, new, layout, places, functions, touched):
        self.touched = touched
        self.touch_memo = {}
        self.layout_touch_memo = {}
        self.old = old
        self.new = new
        self.layout = layout
        self.places = places
        self.functions = functions
        self.old_sigs = Simulation(old, functions)
        self.new_sigs = Simulation(new, functions)
        shared = {}
        self.old_structure = Structure(old, shared)
        self.new_structure = Structure(new, shared)
        self.lines = []
        self.created_cells = {}
        self.created_nets = {}
        self.reused = {}
        self.report = defaultdict(list)
        self.counter = 0
        self.rewired = []
        self.net_place = {}

    def touches(self, bit):
        """Whether a net of the patched netlist is computed, through gates,
        by logic of a module that the patches change."""
        memo = self.touch_memo
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo or isinstance(top, str):
                stack.pop()
                continue
            source = self.new.driver.get(top)
            if source is None or source[0] != "cell" or self.new.kind(source[1]) in ("seq", "tie"):
                memo[top] = False
                stack.pop()
                continue
            inputs = [b[0] for _, b in self.new.inputs(source[1]) if not isinstance(b[0], str)]
            pending = [b for b in inputs if b not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = prefix_of(source[1]) in self.touched or any(memo[b] for b in inputs)
            stack.pop()
        return memo.get(bit, False)

    def layout_touches(self, bit):
        """Whether a net of the released layout is computed, through gates,
        by logic of a module that the patches change: its function in terms
        of registers may have changed, however its values look."""
        memo = self.layout_touch_memo
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo or isinstance(top, str):
                stack.pop()
                continue
            source = self.layout.driver.get(top)
            if source is None or source[0] != "cell" or self.layout.kind(source[1]) in ("seq", "tie"):
                memo[top] = False
                stack.pop()
                continue
            inputs = [b[0] for _, b in self.layout.inputs(source[1]) if not isinstance(b[0], str)]
            pending = [b for b in inputs if b not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = prefix_of(source[1]) in self.touched or any(memo[b] for b in inputs)
            stack.pop()
        return memo.get(bit, False)

    # registers whose inputs changed, registers added and removed
    def compare(self):
        changed = []
        added = []
        for reg, name in sorted(self.new.by_register.items()):
            if reg not in self.old.by_register:
                added.append(reg)
                continue
            old_name = self.old.by_register[reg]
            pins = [p for p, _ in self.new.inputs(name)]
            differs = []
            for p in pins:
                new_values = self.new_sigs.of_pin(name, p)
                # A difference in rare cases only can hide from simulation, so
                # where the patched logic or rare values feed a pin, equal
                # values count only with equal structure.
                bits = dict(self.new.inputs(name))[p]
                doubtful = any(is_rare(v) for v in new_values) or \
                    prefix_of(name) in self.touched or any(self.touches(b) for b in bits)
                if new_values != self.old_sigs.of_pin(old_name, p):
                    differs.append(p)
                elif doubtful and self.new_structure.of_pin(name, p) != self.old_structure.of_pin(old_name, p):
                    differs.append(p)
            if differs:
                changed.append((reg, differs))
        removed = sorted(set(self.old.by_register) - set(self.new.by_register))
        return changed, added, removed

    def build_reuse(self):
        """Every net of the released layout by its values. Repair there has
        resized, buffered and split gates into inverter pairs, so a gate's name
        doesn't tell its function: the layout netlist is simulated itself."""
        layout_sim = Simulation(self.layout, self.functions)
        self.layout_sim = layout_sim
        self.reuse = {}
        for bit, source in self.layout.driver.items():
            what, name, pin = source
            if what == "port":
                found = ("port", name)
            elif self.layout.kind(name) in ("buf", "tie", "phys"):
                continue
            elif self.layout.kind(name) != "seq" and self.layout_touches(bit):
                continue
            else:
                found = ("pin", name, pin[0])
            value = layout_sim.of(bit)
            if not is_rare(value):
                self.reuse.setdefault(value, found)

    # edits
    def emit(self, line):
        self.lines.append(line)

    def new_net(self, hint):
        self.counter += 1
        prefix = hint.rsplit("/", 1)[0] + "/" if "/" in hint else ""
        name = f"{prefix}eco_net_{self.counter}"
        self.emit(f"set net_{self.counter} [eco_net {tcl_name(name)}]")
        return f"$net_{self.counter}"

    def layout_net(self, source, near, clock=False):
        """A Tcl expression for the layout net of a source, the member of its
        buffer tree nearest to where the new load will be placed."""
        flag = " 1" if clock else ""
        if source[0] == "port":
            expression = f"[eco_port_net {tcl_name(source[1])} {near[0]} {near[1]}{flag}]"
            self.net_place[expression] = near
            return expression
        expression = f"[eco_pin_net {tcl_name(source[1])} {source[2]} {near[0]} {near[1]}{flag}]"
        self.net_place[expression] = self.places.get(source[1], near)
        return expression

    def resolve(self, bit, near, owner, clock=False):
        """The Tcl expression of a net that carries the patched netlist's bit."""
        if isinstance(bit, str):
            return self.tie(bit, near, owner)
        # Nets are never taken from the layout by their values: a net of the
        # patched netlist that differs from a layout net only in rare cases
        # (a register's D that equals its Q unless a rare enable is set) looks
        # equal in simulation. Cones are copied down to registers, macros and
        # ports, which keep their names.
        source = self.new.driver.get(bit)
        if source is None:
            raise SystemExit(f"ECO PLAN ERROR: net {bit} of the patched netlist has no driver")
        what, name, pin = source
        if what == "port":
            return self.layout_net(("port", name), near, clock)
        kind = self.new.kind(name)
        if kind == "seq":
            reg = register_name(name)
            if reg in self.layout.by_register:
                return self.layout_net(("pin", self.layout.by_register[reg], pin[0]), near, clock)
            return self.create_cell(name, near)[pin[0]]
        if kind == "tie":
            return self.tie("1" if "tiehi" in self.new.cells[name][0] else "0", near, owner)
        return self.create_cell(name, near)[pin[0]]

    def tie(self, value, near, owner):
        name = f"{owner.rsplit('/', 1)[0]}/eco_tie{'hi' if value == '1' else 'lo'}_{self.counter + 1}"
        cell_type = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
        pin = "L_HI" if value == "1" else "L_LO"
        net = self.new_net(name)
        self.emit(f"eco_cell {tcl_name(name)} {cell_type} {near[0]} {near[1]} [list {pin} {net}]")
        self.report["added"].append((name, cell_type))
        return net

    def create_cell(self, name, near):
        """Copy a cell of the patched netlist, with its input cone."""
        if name in self.created_cells:
            return self.created_cells[name]
        cell_type, pins = self.new.cells[name]
        if self.new.kind(name) == "seq":
            layout_name = name
        else:
            prefix, base = name.rsplit("/", 1) if "/" in name else ("", name)
            layout_name = (prefix + "/" if prefix else "") + "eco" + base
        outputs = {}
        for pin, (direction, bits) in sorted(pins.items()):
            if direction == "output" and bits and not isinstance(bits[0], str):
                if self.new.loads.get(bits[0]):
                    outputs[pin] = self.new_net(layout_name)
        self.created_cells[name] = outputs
        connections = [f"{pin} {net}" for pin, net in outputs.items()]
        # A copied gate starts at the register that it serves. Placing it
        # between that register and its inputs made the packer's paths 1.25 ns
        # slower after routing.
        for pin, bits in self.new.inputs(name):
            net = self.resolve(bits[0], near, layout_name, clock=(pin == "CLK"))
            connections.append(f"{pin} {net}")
        place = near
        self.emit(f"eco_cell {tcl_name(layout_name)} {cell_type} {place[0]} {place[1]} [list {' '.join(connections)}]")
        self.report["added"].append((layout_name, cell_type))
        return outputs

    def rewire(self, reg, pins):
        new_name = self.new.by_register[reg]
        layout_name = self.layout.by_register[reg]
        near = self.places[layout_name]
        layout_bits = dict(self.layout.inputs(layout_name))
        for pin in pins:
            bits = dict(self.new.inputs(new_name))[pin]
            for index, bit in enumerate(bits):
                net = self.resolve(bit, near, layout_name, clock=(pin == "CLK"))
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                self.emit(f"eco_rewire {tcl_name(layout_name)} {tcl_name(pin_name)} {net}")
                self.rewired.append((layout_name, pin_name))

    def add_register(self, reg, near):
        name = self.new.by_register[reg]
        self.create_cell(name, near)
        # loads of the new register's outputs that stay in the layout
        for pin, (direction, bits) in self.new.cells[name][1].items():
            if direction != "output":
                continue
            for load in self.new.loads.get(bits[0], []):
                if load[0] == "port":
                    raise SystemExit(f"ECO PLAN ERROR: new register {reg} drives port {load[1]}")

    def place_of_register(self, reg):
        """Where a new register goes: beside the registers that its output feeds."""
        name = self.new.by_register[reg]
        points = []
        for pin, (direction, bits) in self.new.cells[name][1].items():
            if direction != "output":
                continue
            frontier = [bits[0]]
            seen = set()
            while frontier and len(points) < 16:
                bit = frontier.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                for what, load, load_pin in self.new.loads.get(bit, []):
                    if what != "cell":
                        continue
                    if self.new.kind(load) == "seq":
                        layout_name = self.layout.by_register.get(register_name(load))
                        if layout_name in self.places:
                            points.append(self.places[layout_name])
                    else:
                        for out_pin, (direction2, out_bits) in self.new.cells[load][1].items():
                            if direction2 == "output" and not isinstance(out_bits[0], str):
                                frontier.append(out_bits[0])
        if not points:
            # registers that feed it, through its input cones
            frontier = [bits[0] for _, bits in self.new.inputs(name) if not isinstance(bits[0], str)]
            seen = set()
            while frontier and len(points) < 16:
                bit = frontier.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                source = self.new.driver.get(bit)
                if source is None or source[0] != "cell":
                    continue
                if self.new.kind(source[1]) == "seq":
                    layout_name = self.layout.by_register.get(register_name(source[1]))
                    if layout_name in self.places:
                        points.append(self.places[layout_name])
                elif self.new.kind(source[1]) != "tie":
                    frontier.extend(b[0] for _, b in self.new.inputs(source[1]) if not isinstance(b[0], str))
        if not points:
            raise SystemExit(f"ECO PLAN ERROR: no place found for new register {reg}")
        return (round(sum(p[0] for p in points) / len(points)), round(sum(p[1] for p in points) / len(points)))


def touched_paths(hierarchy_path, modules):
    """Instance paths of the modules that the patches change; the top is ''."""
    design = json.load(open(hierarchy_path))["modules"]
    base = lambda name: re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", name)
    paths = set()
    stack = [("", TOP)]
    while stack:
        path, module = stack.pop()
        if base(module) in modules:
            paths.add(path)
        for name, cell in design[module]["cells"].items():
            if cell["type"] in design:
                stack.append((f"{path}/{name}" if path else name, cell["type"]))
    return paths


def prefix_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist, as JSON")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist, as JSON")
    parser.add_argument("--layout", required=True, help="released layout netlist, as JSON")
    parser.add_argument("--def", dest="def_path", required=True, help="released layout DEF")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="plan report to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--hierarchy", required=True, help="patched synthesis netlist with its hierarchy, as JSON")
    parser.add_argument("--modules", nargs="+", required=True, help="modules that the patches change")
    args = parser.parse_args()

    old = Netlist(args.released)
    new = Netlist(args.patched)
    layout = Netlist(args.layout)
    places = read_places(args.def_path)
    touched = touched_paths(args.hierarchy, set(args.modules))
    planner = Planner(old, new, layout, places, read_functions(args.liberty), touched)

    changed, added, removed = planner.compare()
    if removed:
        raise SystemExit(f"ECO PLAN ERROR: registers removed by the patch, which this flow does not handle: {removed}")
    missing = [reg for reg, _ in changed if reg not in layout.by_register]
    if missing:
        raise SystemExit(f"ECO PLAN ERROR: changed registers missing from the layout: {missing}")
    planner.build_reuse()

    new_places = {}
    for reg in added:
        new_places[reg] = planner.place_of_register(reg)
    for reg in added:
        planner.add_register(reg, new_places[reg])
    for reg, pins in changed:
        planner.rewire(reg, pins)

    with open(args.edits, "w") as handle:
        handle.write("# Generated by flow/scripts/eco_plan.py: edits of the functional ECO\n")
        handle.write("\n".join(planner.lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"registers changed: {len(changed)}\n")
        for reg, pins in changed:
            handle.write(f"  {reg}: {' '.join(pins)}\n")
        handle.write(f"registers added: {len(added)}\n")
        for reg in added:
            handle.write(f"  {new.by_register[reg]} at {new_places[reg]}\n")
        handle.write(f"cells added: {len(planner.report['added'])}\n")
        for name, cell_type in planner.report["added"]:
            handle.write(f"  {name} {cell_type}\n")
        handle.write(f"released nets reused: {len(planner.report['reused'])}\n")
    print(f"eco plan: {len(changed)} registers changed, {len(added)} added, "
          f"{len(planner.report['added'])} cells to add")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()

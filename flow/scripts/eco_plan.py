#!/usr/bin/env python3
"""Plan a functional ECO: write the edits that bring the changed registers'
fan-in cones from the patched synthesis netlist into the released layout's
netlist.

Which register pins changed is decided formally beforehand
(flow/scripts/eco_compare.py): each pin whose function of the registers,
macro outputs and ports was not proved equal between the released and the
patched netlist. Each changed pin's cone is copied whole from the patched
netlist, down to registers, macros and ports, which keep their names in both
netlists and in the layout; no net is taken from the layout by its values.
The equivalence check of the finished layout against the patched RTL
judges the result.
"""

import argparse
import json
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


def tcl_name(name):
    return "{" + name + "}"


class Planner:
    def __init__(self, old, new, layout, places):
        self.old = old
        self.new = new
        self.layout = layout
        self.places = places
        self.lines = []
        self.created_cells = {}
        self.created_nets = {}
        self.report = defaultdict(list)
        self.counter = 0
        self.rewired = []
        self.net_place = {}

    # registers whose inputs changed, registers added and removed
    def compare(self, changed_path):
        """The changed register pins, as the formal comparison lists them."""
        pins = defaultdict(set)
        added = set()
        removed = set()
        for line in open(changed_path):
            if line.startswith("#") or not line.strip():
                continue
            verdict, port = line.split()
            if port.startswith("po:"):
                raise SystemExit(f"ECO PLAN ERROR: output port {port[3:]} changed, which this flow does not handle")
            if not port.startswith("d:"):
                raise SystemExit(f"ECO PLAN ERROR: unknown output {port} in {changed_path}")
            reg, pin = port[2:].rsplit(":", 1)
            pin = re.sub(r"\[\d+\]$", "", pin)
            if verdict == "differ":
                pins[reg].add(pin)
            elif verdict == "added":
                added.add(reg)
            elif verdict == "removed":
                removed.add(reg)
            else:
                raise SystemExit(f"ECO PLAN ERROR: unknown verdict {verdict} in {changed_path}")
        for reg in pins:
            if reg not in self.new.by_register or reg not in self.old.by_register:
                raise SystemExit(f"ECO PLAN ERROR: changed register {reg} missing from a synthesis netlist")
        if set(added) != set(self.new.by_register) - set(self.old.by_register):
            raise SystemExit("ECO PLAN ERROR: the added registers differ from the comparison's")
        changed = [(reg, sorted(pins[reg])) for reg in sorted(pins)]
        return changed, sorted(added), sorted(removed)

    # edits
    def emit(self, line):
        self.lines.append(line)

    def new_net(self, hint):
        self.counter += 1
        prefix = hint.rsplit("/", 1)[0] + "/" if "/" in hint else ""
        name = f"{prefix}{self.tag}_net_{self.counter}"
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
        name = f"{owner.rsplit('/', 1)[0]}/{self.tag}_tie{'hi' if value == '1' else 'lo'}_{self.counter + 1}"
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
            # The database keeps a bus index inside an instance name escaped,
            # as the released registers have it; unescaped, timing reads the
            # brackets as a bus and finds no parasitics for the pins.
            layout_name = name.replace("[", "\\[").replace("]", "\\]")
        else:
            prefix, base = name.rsplit("/", 1) if "/" in name else ("", name)
            layout_name = (prefix + "/" if prefix else "") + self.tag + base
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
    parser.add_argument("--changed", required=True, help="changed register pins, from the formal comparison")
    parser.add_argument("--tag", default="eco", help="name stem of new cells and nets, one for each ECO")
    args = parser.parse_args()

    old = Netlist(args.released)
    new = Netlist(args.patched)
    layout = Netlist(args.layout)
    places = read_places(args.def_path)
    planner = Planner(old, new, layout, places)
    planner.tag = args.tag

    changed, added, removed = planner.compare(args.changed)
    if removed:
        raise SystemExit(f"ECO PLAN ERROR: registers removed by the patch, which this flow does not handle: {removed}")
    missing = [reg for reg, _ in changed if reg not in layout.by_register]
    if missing:
        raise SystemExit(f"ECO PLAN ERROR: changed registers missing from the layout: {missing}")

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
    print(f"eco plan: {len(changed)} registers changed, {len(added)} added, "
          f"{len(planner.report['added'])} cells to add")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()

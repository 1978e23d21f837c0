"""Reader for the flat gate-level netlists that the layout steps write."""

import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
BIT = re.compile(r"(" + IDENTIFIER + r")\s*(\[\d+\])?")


class NetlistError(Exception):
    pass


def clean(name):
    """A name as the layout database prints it: escapes and their closing space removed."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expression):
    """The nets of one connection, most significant first, as in the netlist."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.strip()
        if re.fullmatch(r"\d+'[bh][01xzXZ]+", part):
            bits.append(part)
            continue
        match = BIT.fullmatch(part + (" " if part.startswith("\\") and not part.endswith(" ") else ""))
        if not match:
            raise NetlistError(f"cannot read the connection {part!r}")
        bits.append(clean(match.group(1)) + (match.group(2) or ""))
    return bits


def read_cell_outputs(model_files):
    """Output pins of each cell, taken from its simulation model."""
    outputs = {}
    for path in model_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(3)
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path, model_files):
        with open(path) as stream:
            text = stream.read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules; only a flat netlist can be read")
        self.top = modules[0]
        header, _, body = text.partition(";")
        self.outputs = read_cell_outputs(model_files)
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = clean(match.group(1)), clean(match.group(2)), match.group(3)
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            if cell not in self.outputs:
                raise NetlistError(f"no model for cell {cell} of {name}")
            connections = {}
            for pin, expression in CONNECTION.findall(pins):
                connections[pin] = split_bits(expression)
            self.instances[name] = (cell, connections)
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if pin in self.outputs[cell]:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        if re.search(r"^\s*assign\b", body, re.M):
            raise NetlistError(f"{path} has assign statements, which this reader does not follow")
        if not self.instances:
            raise NetlistError(f"no instance read from {path}")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or len(nets) != 1:
            raise NetlistError(f"{name} has no single net on pin {pin}")
        return nets[0]


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

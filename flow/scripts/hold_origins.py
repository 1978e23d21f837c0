#!/usr/bin/env python3
"""Hold buffers of a routed netlist by where they lead, as an RST table.

A hold buffer is a cell named holdN by timing repair. From each one the
netlist is followed forward through buffers and delay cells to the pins that
it feeds: an SRAM input, a scan data input (SCD, or a lockup latch), an
output port, or a register's data or enable pin. A chain whose first cell is
driven by an input port (through buffers) counts under the input ports.
Optionally the DEF of earlier stages gives how many each stage had.
Exits 1 on a netlist it cannot read or one without hold buffers.
"""

import argparse
import re
import sys
from collections import Counter

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT'}
BUFFER = re.compile(r'sg13g2_(buf|dlygate|inv)')
MACRO = re.compile(r'RM_IHPSG13_')
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
HOLD = re.compile(r'hold\d+')
CLASSES = ['SRAM inputs', 'scan data', 'output ports', 'from input ports', 'register data', 'other']


def plain(name):
    return name.strip().lstrip('\\').strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--stage', action='append', default=[], metavar='NAME=DEF',
                        help='a stage and its DEF, whose hold buffers are counted')
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f'hold origins: cannot read {args.netlist}: {error.strerror}')
    inputs = set(re.findall(r'^\s*input\s+(?:\[\S+\]\s+)?(\S+);', text, re.M))
    outputs = set(re.findall(r'^\s*output\s+(?:\[\S+\]\s+)?(\S+);', text, re.M))
    cells, driver, loads, out_net = {}, {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        name = plain(name)
        cells[name] = cell
        for pin, nets in PIN.findall(body):
            for net in map(plain, nets.strip('{}').split(',')):
                net = re.sub(r'\[\d+\]$', '', net) if net in outputs else net
                if pin in OUTPUTS or pin.startswith(('A_DOUT', 'B_DOUT')):
                    driver[net] = name
                    out_net[name] = net
                else:
                    loads.setdefault(net, []).append((name, pin))
                    if pin == 'A' and BUFFER.match(cell):
                        cells[name, 'A'] = net
    holds = [name for name in cells if isinstance(name, str) and HOLD.fullmatch(name.rsplit('/', 1)[-1])]
    if not holds:
        sys.exit(f'hold origins: no hold buffer in {args.netlist}')

    def ends(net, seen):
        found = []
        for load, pin in loads.get(net, []):
            if load in seen:
                continue
            seen.add(load)
            if BUFFER.match(cells[load]) and pin == 'A':
                found += ends(out_net.get(load, ''), seen)
            else:
                found.append((load, pin))
        if re.sub(r'\[\d+\]$', '', net) in outputs:
            found.append(('port', net))
        return found

    def source(name):
        net = cells.get((name, 'A'))
        while net in driver and BUFFER.match(cells[driver[net]]):
            net = cells.get((driver[net], 'A'))
        return net

    counts = Counter()
    for name in holds:
        found = ends(out_net.get(name, ''), {name})
        if any(load == 'port' for load, _ in found):
            kind = 'output ports'
        elif any(MACRO.match(cells[load]) for load, _ in found):
            kind = 'SRAM inputs'
        elif found and all(pin == 'SCD' or cells[load].startswith('sg13g2_dllrq') for load, pin in found):
            kind = 'scan data'
        elif re.sub(r'\[\d+\]$', '', source(name) or '') in inputs:
            kind = 'from input ports'
        elif found:
            kind = 'register data'
        else:
            kind = 'other'
        counts[kind] += 1

    print('=================  =====')
    print('hold buffers to    cells')
    print('=================  =====')
    for kind in CLASSES:
        print(f'{kind:17s}  {counts[kind]:5d}')
    print(f'{"total":17s}  {len(holds):5d}')
    print('=================  =====')
    for stage in args.stage:
        label, _, path = stage.partition('=')
        try:
            components = re.findall(r'^\s*-\s+(\S+)\s+sg13g2_\w+', open(path).read(), re.M)
        except OSError as error:
            sys.exit(f'hold origins: cannot read {path}: {error.strerror}')
        print(f'{label}: {sum(1 for c in components if HOLD.fullmatch(c.rsplit("/", 1)[-1]))} hold buffers')
    return 0


if __name__ == '__main__':
    sys.exit(main())

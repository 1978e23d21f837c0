#!/usr/bin/env python3
"""Setup endpoints by class of path and unit, as an RST table.

Reads the lines of path_ends.tcl (slack, group, start, end, start kind, end
kind, start clock, end clock) and counts, for each class and unit, the
endpoints within the report's limit, the negative ones and the worst slack.
Exits 1 on a line it cannot read or on an empty report.
"""

import sys
from collections import defaultdict

CLASSES = ['SRAM capture', 'SRAM inputs', 'loops', 'gating checks', 'ports', 'crossings',
           'reset recovery', 'other']


def path_class(group, start, end, start_kind, end_kind, start_clock, end_clock):
    if group == 'asynchronous':
        return 'reset recovery'
    if start_kind == 'macro':
        return 'SRAM capture'
    if end_kind == 'macro':
        return 'SRAM inputs'
    if end_kind == 'gate':
        return 'gating checks'
    if 'port' in (start_kind, end_kind):
        return 'ports'
    if start_clock != end_clock:
        return 'crossings'
    if start.startswith('u_enc/u_group/') or end.startswith('u_enc/u_group/'):
        return 'loops'
    return 'other'


def unit(name):
    return name.split('/')[0] if '/' in name else 'top'


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: path_classes.py PATH_ENDS')
    table = defaultdict(lambda: [0, 0, None, ''])
    total = 0
    with open(sys.argv[1]) as report:
        for number, line in enumerate(report, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f'{sys.argv[1]}:{number}: cannot read: {line.rstrip()}')
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f'{sys.argv[1]}:{number}: cannot read: {line.rstrip()}')
            group, start, end, start_kind, end_kind, start_clock, end_clock = fields[1:]
            kind = path_class(group, start, end, start_kind, end_kind, start_clock, end_clock)
            entry = table[(kind, unit(end if end_kind != 'port' else start))]
            entry[0] += 1
            if slack < 0:
                entry[1] += 1
            if entry[2] is None or slack < entry[2]:
                entry[2] = slack
                entry[3] = f'{start} -> {end}'
            total += 1
    if not total:
        sys.exit(f'{sys.argv[1]}: no endpoint')
    rows = [(kind, unit_name, *values) for (kind, unit_name), values in table.items()]
    rows.sort(key=lambda row: (CLASSES.index(row[0]), row[4]))
    header = ('class', 'unit', 'endpoints', 'negative', 'worst (ns)', 'worst path')
    cells = [header] + [(kind, unit_name, str(count), str(negative), f'{worst:.3f}', path)
                        for kind, unit_name, count, negative, worst, path in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())

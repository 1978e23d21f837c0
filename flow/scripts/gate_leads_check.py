#!/usr/bin/env python3
"""Gate leads against their bound and against release 3.0's.

Every gate must lead its bank by at most --max-lead ns, and every gate whose
enable comes from an input port by no more than the same gate did in the
reference report (a cloned gate is compared with the gate it was copied
from). Prints a table and exits 1 on any miss or on a line it cannot read.
With --select, it instead writes the gates that come within --margin of
either bound, one a line, for the clock tree stage to build by hand, and
with --also the gates of an earlier such list as well.
"""

import argparse
import fnmatch
import re
import sys

COLUMNS = 11


def read(path):
    rows = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != COLUMNS:
                sys.exit(f'{path}:{number}: cannot read: {line.rstrip()}')
            name, sinks, macros, gate, first, last, lead_first, lead, gating, port_slack, port = fields
            try:
                rows[name] = dict(sinks=int(sinks), macros=int(macros), lead=float(lead),
                                  gating=None if gating == '-' else float(gating),
                                  port_slack=None if port_slack == '-' else float(port_slack),
                                  port=None if port == '-' else port)
            except ValueError:
                sys.exit(f'{path}:{number}: cannot read: {line.rstrip()}')
    if not rows:
        sys.exit(f'{path}: no gate')
    return rows


def original(name):
    return re.sub(r'_clone\d+$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--reference', required=True)
    parser.add_argument('--max-lead', type=float, default=0.7)
    parser.add_argument('--select', help='file for the gates within --margin of a bound')
    parser.add_argument('--margin', type=float, default=0.0)
    parser.add_argument('--also', help='an earlier list of --select, whose gates stay selected')
    parser.add_argument('--always', nargs='*', default=[], help='patterns of gates selected whatever their lead')
    args = parser.parse_args()

    rows = read(args.report)
    reference = read(args.reference)
    if args.select:
        chosen = []
        for name, row in sorted(rows.items()):
            bound = args.max_lead
            if row['port'] and original(name) in reference:
                bound = min(bound, reference[original(name)]['lead'])
            if row['lead'] > bound - args.margin or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.always):
                chosen.append(f'{name} {row["lead"]:.3f} {bound:.3f}')
        kept = 0
        if args.also:
            named = {line.split()[0] for line in chosen}
            with open(args.also) as earlier:
                for line in earlier:
                    if line.startswith('#') or not line.strip() or line.split()[0] in named:
                        continue
                    if line.split()[0] not in rows:
                        sys.exit(f'{args.also}: {line.split()[0]} is no gate of {args.report}')
                    chosen.append(line.split()[0] + ' ' + ' '.join(line.split()[1:]))
                    kept += 1
            chosen.sort()
        with open(args.select, 'w') as listing:
            listing.write(f'# gate, lead and bound (ns) of the gates within {args.margin:.3f} ns of their bound\n')
            listing.writelines(line + '\n' for line in chosen)
        print(f'gate leads: {len(chosen) - kept} of {len(rows)} gates within {args.margin:.3f} ns of their bound'
              + (f', and {kept} more from {args.also}' if args.also else ''))
        return 0
    misses = []
    worst = max(rows, key=lambda name: rows[name]['lead'])
    print(f'gates: {len(rows)}, largest lead {rows[worst]["lead"]:.3f} ns ({worst}), bound {args.max_lead:.3f} ns')
    for name, row in sorted(rows.items()):
        if row['lead'] > args.max_lead:
            misses.append(f'{name}: lead {row["lead"]:.3f} ns over {args.max_lead:.3f} ns')

    print(f'{"port-driven gate":56s} {"port":16s} {"lead":>7s} {"ref":>7s} {"gating":>7s}')
    port_gates = 0
    for name, row in sorted(rows.items()):
        if not row['port']:
            continue
        port_gates += 1
        base = original(name)
        if base not in reference:
            misses.append(f'{name}: {base} is not in {args.reference}')
            continue
        bound = reference[base]['lead']
        print(f'{name:56s} {row["port"]:16s} {row["lead"]:7.3f} {bound:7.3f} {row["port_slack"]:7.3f}')
        if row['lead'] > bound:
            misses.append(f'{name}: port-driven lead {row["lead"]:.3f} ns over the reference {bound:.3f} ns')
    if not port_gates:
        misses.append('no gate with an enable from an input port')
    for miss in misses:
        print('MISS', miss)
    print('gate leads:', 'FAIL' if misses else 'PASS', f'({len(misses)} misses)')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())

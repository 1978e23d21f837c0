#!/usr/bin/env python3
"""Signal nets whose connections or wiring differ between two DEFs of one block."""
import hashlib
import sys


def nets(path):
    found = {}
    inside = False
    name, text = None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name, text = stripped.split()[1], [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                found[name] = hashlib.sha1("\n".join(text).encode()).hexdigest()
                name = None
    if not inside:
        raise SystemExit(f"def_changed_nets: no NETS section in {path}")
    return found


def main():
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    for name in sorted(after):
        if before.get(name) != after[name]:
            print(name)


if __name__ == "__main__":
    main()

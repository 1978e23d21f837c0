#!/usr/bin/env python3
"""RST tables for a run record from the report of gate_timing.tcl."""
import argparse
import re
import sys

SECTIONS = {
    "gating checks": ["scene", "check", "gates", "timed", "negative", "worst_ns"],
    "worst gating checks": ["scene", "check", "slack_ns", "gate", "class", "enable_start"],
    "register clock latency": ["scene", "clock", "class", "registers", "min_ns", "max_ns", "skew_ns"],
    "gate clock latency": ["scene", "clock", "class", "gates", "min_ns", "max_ns", "skew_ns"],
    "clock slew at the slow corner": ["scene", "slew_ns", "pin"],
    "hold between register classes": ["scene", "from", "to", "slack_ns", "start", "end"],
}
SUMMARY = [r"Clock gates of \S+", r"gates: \d+ \(bank \d+, unit \d+, behind another gate \d+\)",
           r"registers: \d+ \(bank \d+, unit \d+, free \d+, unclocked \d+\)", r"clock tree pins: \d+",
           r"free root: \S+ \(\d+ registers\)", r"behind another gate: \S+", r"unclocked: \S+",
           r"untimed enable: \S+ (setup|hold) \S+"]
NUMBER = re.compile(r"-?\d+(\.\d+)?|-")


def fail(message):
    print(f"gate timing table: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    summary = []
    tables = {}
    title = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("## "):
            title = line[3:]
            if title not in SECTIONS:
                fail(f"{path}:{number}: unknown section {title}")
            tables[title] = None
            continue
        if title is None:
            if not any(re.fullmatch(pattern, line) for pattern in SUMMARY):
                fail(f"{path}:{number}: cannot read {line!r}")
            summary.append(line)
            continue
        fields = line.split()
        if tables[title] is None:
            if fields != SECTIONS[title]:
                fail(f"{path}:{number}: columns of {title} are {fields}, not {SECTIONS[title]}")
            tables[title] = []
            continue
        if len(fields) != len(SECTIONS[title]):
            fail(f"{path}:{number}: {len(fields)} fields where {title} has {len(SECTIONS[title])}")
        row = dict(zip(SECTIONS[title], fields))
        for column, text in row.items():
            if column.endswith("_ns") or column in ("gates", "timed", "negative", "registers"):
                if not NUMBER.fullmatch(text):
                    fail(f"{path}:{number}: {column} is {text!r}")
        tables[title].append(row)
    for title in SECTIONS:
        if not tables.get(title):
            fail(f"{path} has no {title} table")
    return summary, tables


def rst_table(header, rows, right=()):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:{width}s}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{str(text):>{width}s}" if i in right else f"{str(text):{width}s}"
                 for i, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the report of gate_timing.tcl")
    parser.add_argument("--scenes", help="scenes to keep, comma-separated, such as func_slow,func_fast")
    parser.add_argument("--worst", type=int, default=3, help="worst gating checks to list per scene and check")
    args = parser.parse_args()

    summary, tables = read_report(args.report)
    scenes = []
    for row in tables["gating checks"]:
        if row["scene"] not in scenes:
            scenes.append(row["scene"])
    if args.scenes:
        wanted = args.scenes.split(",")
        for scene in wanted:
            if scene not in scenes:
                fail(f"scene {scene} is not in {args.report}")
        scenes = wanted

    def keep(title):
        return [row for row in tables[title] if row["scene"] in scenes]

    text = "\n".join(summary)
    layout = re.search(r"Clock gates of (\S+)", text).group(1)
    gates = re.search(r"gates: (\d+) \(bank (\d+), unit (\d+), behind another gate (\d+)\)", text).groups()
    registers = re.search(r"registers: (\d+) \(bank (\d+), unit (\d+), free (\d+), unclocked (\d+)\)", text).groups()
    output = [f"``{layout}`` has {gates[0]} clock gates ({gates[1]} bank gates, {gates[2]} unit gates,"
              f" {gates[3]} behind another gate) and {registers[0]} registers ({registers[1]} behind bank gates,"
              f" {registers[2]} on unit gates, {registers[3]} free and {registers[4]} without a clock)."]
    untimed = [line.split()[2:] for line in summary if line.startswith("untimed enable:")]
    untimed = [words for words in untimed if words[0] in scenes]
    if untimed:
        output += ["", "Gate enables without a gating check:", "",
                   rst_table(["scene", "check", "gate"],
                             [[scene, check, f"``{gate}``"] for scene, check, gate in untimed])]

    checks = {}
    for row in keep("gating checks"):
        checks.setdefault(row["scene"], {})[row["check"]] = row
    rows = []
    for scene in scenes:
        setup, hold = checks[scene].get("setup"), checks[scene].get("hold")
        if not setup or not hold:
            fail(f"scene {scene} lacks a setup or hold gating check")
        rows.append([scene, f"{setup['timed']} of {setup['gates']}", setup["worst_ns"], setup["negative"],
                     hold["worst_ns"], hold["negative"]])
    output += ["", "Clock-gating checks at the gates' enables (ns):", "",
               rst_table(["scene", "gates timed", "setup, worst", "setup < 0", "hold, worst", "hold < 0"],
                         rows, right=(2, 3, 4, 5))]

    listed = {}
    rows = []
    for row in keep("worst gating checks"):
        key = row["scene"], row["check"]
        listed[key] = listed.get(key, 0) + 1
        if listed[key] <= args.worst:
            rows.append([row["scene"], row["check"], row["slack_ns"], f"``{row['gate']}``", row["class"],
                         f"``{row['enable_start']}``"])
    output += ["", "Worst gating checks and where their enables start:", "",
               rst_table(["scene", "check", "slack (ns)", "gate", "class", "enable from"], rows, right=(2,))]

    for title, count, caption in (
            ("register clock latency", "registers", "Clock latency and skew at register clock pins"),
            ("gate clock latency", "gates", "Clock latency and skew at the gates' clock pins")):
        rows = [[row["scene"], row["clock"], row["class"], row[count], row["min_ns"], row["max_ns"], row["skew_ns"]]
                for row in keep(title) if row[count] != "0"]
        output += ["", f"{caption} (ns; min is the earliest early arrival, max the latest late one, and skew"
                       " the spread of the late arrivals):", "",
                   rst_table(["scene", "clock", "class", count, "min", "max", "skew"], rows, right=(3, 4, 5, 6))]

    rows = [[row["scene"], row["slew_ns"], f"``{row['pin']}``"] for row in keep("clock slew at the slow corner")]
    if rows:
        output += ["", "Worst slew on the clock trees at the slow corner:", "",
                   rst_table(["scene", "slew (ns)", "pin"], rows, right=(1,))]

    holds = {}
    for row in keep("hold between register classes"):
        holds.setdefault(row["scene"], {})[row["from"], row["to"]] = row
    kinds = [("gated", "free"), ("free", "gated"), ("gate", "other_gate")]
    rows = []
    for scene in scenes:
        missing = [kind for kind in kinds if kind not in holds.get(scene, {})]
        if missing:
            fail(f"scene {scene} lacks the holds {missing}")
        rows.append([scene] + [holds[scene][kind]["slack_ns"] for kind in kinds])
    output += ["", "Worst hold slack between register classes (ns):", "",
               rst_table(["scene", "gated to free", "free to gated", "between gates"], rows, right=(1, 2, 3))]

    rows = []
    for kind, label in zip(kinds, ["gated to free", "free to gated", "between gates"]):
        found = [holds[scene][kind] for scene in scenes if holds[scene][kind]["slack_ns"] != "-"]
        if found:
            worst = min(found, key=lambda row: float(row["slack_ns"]))
            rows.append([label, worst["scene"], worst["slack_ns"], f"``{worst['start']}``", f"``{worst['end']}``"])
    if rows:
        output += ["", "The worst of these paths:", "",
                   rst_table(["paths", "scene", "slack (ns)", "start", "end"], rows, right=(2,))]

    print("\n".join(output))


if __name__ == "__main__":
    main()

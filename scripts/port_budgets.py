#!/usr/bin/env python3
"""Port budgets and the slack measured at them"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Port groups in table order: label, name pattern
FAMILIES = (
    ("ADC", r"adc_.*"),
    ("demapper", r"dm_.*"),
    ("MAC", r"mac_.*"),
    ("AHB", r"ahb_.*"),
    ("fabric reset", r"hresetn"),
    ("core reset", r"rst_core_n"),
    ("BIST", r"bist_.*"),
    ("scan data", r"scan_(in|out)\[\d+\]"),
    ("scan control", r"scan_(en|mode)"),
)

# Setup-side and hold-side checks, with recovery and removal for the reset pins
LATE_CHECKS = {"setup", "output setup", "recovery"}
EARLY_CHECKS = {"hold", "output hold", "removal"}


def say(message):
    print(f"port_budgets: {message}", file=sys.stderr, flush=True)


def fail(message):
    sys.exit(f"port_budgets: {message}")


def family_of(port):
    for label, pattern in FAMILIES:
        if re.fullmatch(pattern, port):
            return label
    return re.sub(r"\[\d+\]$", "", port)


def names_in(field, kind):
    """Return the object names of one kind (ports, clocks) in a field such as {ports:a} {ports:b}."""
    return re.findall(rf"{kind}:([^\s{{}}]+)", field)


def read_corner(path):
    """Read the ports, their delays and the slack at them from one corner's sta.tsv."""
    ports = {}
    delays = defaultdict(dict)
    held = {}
    bounded = {}
    worst = defaultdict(dict)
    slack_lines = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "port":
                    ports[fields[1]] = fields[2]
                elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    value = float(fields[2])
                    clock = names_in(fields[fields.index("-clock") + 1], "clocks")[0]
                    sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
                    for port in names_in(fields[-1], "ports"):
                        for side in sides:
                            delays[port][side] = value
                        delays[port]["clock"] = clock
                elif kind == "sdc" and fields[1] == "set_case_analysis":
                    for port in names_in(fields[3], "ports"):
                        held[port] = fields[2]
                elif kind == "sdc" and fields[1] == "set_max_delay" and "-from" in fields:
                    for port in names_in(fields[fields.index("-from") + 1], "ports"):
                        bounded[port] = float(fields[-1])
                elif kind == "slack":
                    check, value, end, start = fields[2], float(fields[4]), fields[5], fields[6]
                    if check not in LATE_CHECKS | EARLY_CHECKS:
                        fail(f"{path} line {number}: unknown check '{check}'")
                    slack_lines += 1
                    side = "late" if check in LATE_CHECKS else "early"
                    for port in (start, end):
                        if "/" not in port:
                            if port not in worst[side] or value < worst[side][port]:
                                worst[side][port] = value
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    if not ports or not slack_lines:
        fail(f"{path} has no port or no slack lines")
    return ports, delays, held, bounded, worst


def value_text(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def slack_text(values):
    return f"{min(values):+.3f}" if values else "none"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def folders_in(path):
    try:
        return sorted(os.listdir(path))
    except OSError as error:
        fail(f"cannot list {path}: {error.strerror}")


def mode_table(folder, mode):
    """Build the table of one mode from its slow and fast corners."""
    corners = {}
    for corner in folders_in(os.path.join(folder, "timing", mode)):
        for name in ("slow", "fast"):
            if corner.startswith(name + "_"):
                if name in corners:
                    fail(f"mode {mode} has two {name} corners")
                corners[name] = corner
    if set(corners) != {"slow", "fast"}:
        fail(f"mode {mode} lacks a slow or a fast corner in {folder}/timing/{mode}")

    readings = {}
    for name, corner in corners.items():
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        say(f"reading {path}")
        readings[name] = read_corner(path)

    # Group the ports by family, direction and clock, as the slow corner's constraints give them
    ports, delays, held, bounded, _ = readings["slow"]
    groups = defaultdict(list)
    for port, direction in ports.items():
        if port in ("clk_core", "hclk"):
            continue
        clock = delays[port].get("clock", "")
        groups[(family_of(port), direction, clock)].append(port)

    order = [label for label, _ in FAMILIES]
    rows = []
    for (family, direction, clock), members in sorted(
            groups.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order else len(order),
                                              item[0][0], item[0][1], item[0][2])):
        maximum = [delays[port]["max"] for port in members if "max" in delays[port]]
        minimum = [delays[port]["min"] for port in members if "min" in delays[port]]
        budget = f"{value_text(maximum)} / {value_text(minimum)}"
        if not maximum and any(port in bounded for port in members):
            budget = f"max delay {value_text([bounded[port] for port in members if port in bounded])}"
        cells = []
        seen = set()
        for side in ("late", "early"):
            for name in ("slow", "fast"):
                worst = readings[name][4][side]
                values = [worst[port] for port in members if port in worst]
                seen.update(port for port in members if port in worst)
                cells.append(slack_text(values))
        if not seen and all(port in held for port in members):
            cells = ["held at " + held[members[0]]] + ["held"] * 3
        label = f"{family} {'inputs' if direction == 'input' else 'outputs'}"
        rows.append((label, f"{len(seen)} of {len(members)}", clock or "none", budget, *cells))
        say(f"{mode}: {label} on {clock or 'no clock'}, {len(members)} ports, {len(seen)} with a timed path")

    return table(("Ports", "Timed", "Clock", "Max / min delay (ns)", "Setup slow", "Setup fast",
                  "Hold slow", "Hold fast"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/signoff/bbrx", help="sign-off output folder")
    parser.add_argument("--mode", action="append", help="mode to report (repeat; every mode by default)")
    args = parser.parse_args()

    report_path = os.path.join(args.folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    layout = report.get("inputs", {}).get("build/flow/results/route_eco.def", "unknown")
    say(f"{report_path}: verdict {report.get('verdict')}, routed DEF {layout[:12]}")

    modes = args.mode or folders_in(os.path.join(args.folder, "timing"))
    if not modes:
        fail(f"no timing modes in {args.folder}")
    # Print nothing until every mode has been read
    tables = [(mode, mode_table(args.folder, mode)) for mode in modes]
    print(f".. Generated by scripts/port_budgets.py from {args.folder} (verdict {report.get('verdict')},"
          f" routed DEF {layout[:12]}); do not edit by hand.")
    for mode, text in tables:
        print()
        print(f"Mode ``{mode}``:")
        print()
        print(text)


if __name__ == "__main__":
    main()

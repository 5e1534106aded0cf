#!/usr/bin/env python3
# Power breakdown of a routed bbrx

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_CELLS = ["instance", "cell", "driver", "level", "gate", "fanout", "flops", "pin_ff", "wire_ff", "x_um", "y_um", "arrival_ns"]
CLOCK_FLOPS = ["flop", "leaf", "gate", "arrival_ns"]
SCAN_HOPS = ["capture", "launch", "cells", "cell_names", "capture_clock_ns", "launch_clock_ns", "hold_slack_ns", "wire_ff"]
LOGIC_SLACK = ["instance", "cell", "setup_slack_ns", "hold_slack_ns"]
INSTANCES = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
FLOP = re.compile(r"sg13g2_s?dfrbp")
PARTS = ["Trunk", "Trunk early twins", "H-tree", "H-tree early twins", "Sub-tap register chains", "Sub-tap gate chains",
         "Gates' own buffers", "Memories' own buffers", "Detour repeaters", "Clock gates",
         "Tree builder, ungated", "Tree builder, gated"]


class InputError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_table(path, columns, numbers=()):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}:1: header {' '.join(header)!r}, expected {' '.join(columns)!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            try:
                for column in numbers:
                    row[column] = float(row[column])
            except ValueError:
                raise InputError(f"{path}:{number}: {column} is not a number: {row[column]!r}") from None
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no rows")
    print(f"Read {len(rows)} rows from {path}", file=sys.stderr)
    return rows


def read_activity(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    activity = {}
    depth = 0
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            # Skip the Tcl loop at the end, which applies the table and holds no figures
            if depth or line.startswith("foreach"):
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()[:120]!r}") from None
    if not activity:
        raise InputError(f"{path}: no activity lines")
    print(f"Read {len(activity)} pin activities from {path}", file=sys.stderr)
    return activity


def clock_part(row):
    name = row["instance"]
    if row["cell"] == "sg13g2_slgcp_1":
        return "Clock gates"
    rules = [(r"clk_core_trunk_\d+", "Trunk"), (r"clk_core_trunk_\d+_early", "Trunk early twins"),
             (r"clk_core_tap_[\d_]+_delay_\d+(_\w+)?", "Sub-tap register chains"),
             (r"clk_core_tap_[\d_]+_gates_\d+(_\w+)?", "Sub-tap gate chains"),
             (r"clk_core_tap_[\d_]+_early", "H-tree early twins"), (r"clk_core_tap_[\d_]+", "H-tree"),
             (r"clk_core_tgate_\d+", "Gates' own buffers"), (r"clk_core_tmem_\d+", "Memories' own buffers"),
             (r"clk_detour_\d+", "Detour repeaters")]
    for pattern, part in rules:
        if re.fullmatch(pattern, name):
            return part
    return "Tree builder, gated" if row["gate"] != "-" else "Tree builder, ungated"


def short_gate(name):
    return clean(name).removesuffix(".u_cell").replace(".u_channel.", ".")


def table(title, header, rows, note=None):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [column > 0 and all(re.fullmatch(r"[-+\d.]*( %)?", row[column]) for row in text[1:]) for column in range(len(header))]

    def line(row):
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    print(f"{title}\n{'-' * len(title)}\n\n{rule}\n{line(text[0])}\n{rule}")
    for row in text[1:]:
        print(line(row))
    print(rule)
    if note:
        print(f"\n{note}")
    print()


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed bbrx, as reStructuredText tables.")
    parser.add_argument("--instances", required=True, help="sign-off per-instance power table (TSV, watts)")
    parser.add_argument("--activity", required=True, help="sign-off activity file (Tcl)")
    parser.add_argument("--breakdown", required=True, help="power_breakdown.tcl output at the fast corner")
    parser.add_argument("--slow-breakdown", required=True, help="power_breakdown.tcl output at the slow corner")
    parser.add_argument("--json", help="write the headline figures here")
    arguments = parser.parse_args()
    fast = Path(arguments.breakdown)
    slow = Path(arguments.slow_breakdown)

    # Read the inputs
    power = {}
    for row in read_table(arguments.instances, INSTANCES, INSTANCES[2:]):
        power[row["instance"]] = row
    activity = read_activity(arguments.activity)
    clock_cells = read_table(fast / "clock_cells.tsv", CLOCK_CELLS, ["fanout", "flops", "pin_ff", "wire_ff"])
    clock_flops = read_table(fast / "clock_flops.tsv", CLOCK_FLOPS, ["arrival_ns"])
    scan_hops = read_table(fast / "scan_hops.tsv", SCAN_HOPS, ["cells", "capture_clock_ns"])
    hold_slack = {clean(row["instance"]): row for row in read_table(fast / "logic_slack.tsv", LOGIC_SLACK, LOGIC_SLACK[2:])}
    setup_slack = read_table(slow / "logic_slack.tsv", LOGIC_SLACK, LOGIC_SLACK[2:])

    def lookup(name, source):
        if clean(name) not in power:
            raise InputError(f"{source}: {name} is not in {arguments.instances}")
        return power[clean(name)]

    # Sum the whole layout and the clock network
    total = sum(row["total_w"] for row in power.values())
    tree = {clean(row["instance"]): row for row in clock_cells}
    clock = sum(lookup(name, "clock_cells.tsv")["total_w"] for name in tree)
    other_trees = [row for name, row in power.items() if name.startswith("clkbuf_") and name not in tree]
    other_clock = sum(row["total_w"] for row in other_trees)
    table("Totals", ["Part", "mW", "Share"], [
        ["clk_core clock network", mw(clock), share(clock, total)],
        [f"Other clock trees ({len(other_trees)} clkbuf_* cells off clk_core)", mw(other_clock), share(other_clock, total)],
        ["Clock, all trees", mw(clock + other_clock), share(clock + other_clock, total)],
        ["Total", mw(total), share(total, total)]],
        "The clk_core network is every cell in clock_cells.tsv. The other trees are added to compare with sign-off's clock group.")

    # Split the clock network by part, and its switching power by load
    parts = defaultdict(lambda: {"cells": Counter(), "internal": 0.0, "switching": 0.0, "total": 0.0})
    loads = Counter()
    for name, row in tree.items():
        entry = power[name]
        part = parts[clock_part(row)]
        part["cells"][row["cell"]] += 1
        part["internal"] += entry["internal_w"]
        part["switching"] += entry["switching_w"]
        part["total"] += entry["total_w"]
        capacitance = row["pin_ff"] + row["wire_ff"]
        pins = entry["switching_w"] * row["pin_ff"] / capacitance if capacitance else 0.0
        registers = pins * row["flops"] / row["fanout"] if row["fanout"] else 0.0
        loads["Register clock pins"] += registers
        loads["Tree cell and memory clock pins"] += pins - registers
        loads["Clock wire"] += entry["switching_w"] - pins
    rows = []
    for label in PARTS:
        if label in parts:
            part = parts[label]
            used = ", ".join(f"{count} x {cell}" for cell, count in part["cells"].most_common())
            rows.append([label, sum(part["cells"].values()), used, mw(part["internal"]), mw(part["switching"]), mw(part["total"])])
    rows.append(["All", len(tree), "", mw(sum(part["internal"] for part in parts.values())),
                 mw(sum(part["switching"] for part in parts.values())), mw(clock)])
    table("Clock network by part (clk_core)", ["Part", "Count", "Cells", "Internal mW", "Switching mW", "Total mW"], rows,
          "Total includes leakage.")
    switching = sum(loads.values())
    table("Clock switching power by load", ["Load", "mW", "Share"],
          [[label, mw(value), share(value, switching)] for label, value in loads.items()] + [["All", mw(switching), share(switching, switching)]],
          "Each cell's switching power is split between load pins and wire as pin_ff : wire_ff (fast corner), "
          "and the pin part between register and other pins pro rata by pin count (flops : fanout).")

    # Sum each gate's subtree: the gate, the tree cells behind it and its registers
    behind = defaultdict(list)
    for row in clock_flops:
        behind[clean(row["gate"])].append(lookup(row["flop"], "clock_flops.tsv"))
    gate_rows = []
    names = {}
    for name, row in tree.items():
        if row["cell"] == "sg13g2_slgcp_1":
            names[name] = short_gate(name)
    if len(set(names.values())) < len(names):
        names = {name: name for name in names}
    for name in names:
        pin = f"{name}.GATE"
        if pin not in activity:
            raise InputError(f"{arguments.activity}: no activity for {pin}")
        cells = sum(power[other]["total_w"] for other, row in tree.items() if clean(row["gate"]) == name)
        flops = sum(entry["total_w"] for entry in behind[name])
        gate_rows.append([names[name], len(behind[name]), f"{activity[pin][1]:.3f}", cells, flops])
    gate_rows.sort(key=lambda row: (-row[1], row[0]))
    rows = [row[:3] + [mw(row[3], 3), mw(row[4], 3), mw(row[3] + row[4], 3)] for row in gate_rows]
    rows.append(["All gates", sum(row[1] for row in gate_rows), "",
                 mw(sum(row[3] for row in gate_rows), 3), mw(sum(row[4] for row in gate_rows), 3),
                 mw(sum(row[3] + row[4] for row in gate_rows), 3)])
    table("Clock gates", ["Gate", "Registers", "Enable duty", "Tree mW", "Registers mW", "Subtree mW"], rows,
          "Tree is the gate and the tree cells behind it. Duty is the static probability of the gate's enable.")

    # Count registers by gating
    gating = {clean(row["flop"]): row["gate"] != "-" for row in clock_flops}
    registers = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        if FLOP.match(row["cell"]):
            group = "clk_core, gated" if gating.get(name) else "clk_core, ungated" if name in gating else "Other clocks, ungated"
            registers[group][0] += 1
            registers[group][1] += row["total_w"]
    if not registers:
        raise InputError(f"{arguments.instances}: no registers")
    count = sum(value[0] for value in registers.values())
    flop_power = sum(value[1] for value in registers.values())
    registers["Ungated, all clocks"] = [registers["clk_core, ungated"][0] + registers["Other clocks, ungated"][0],
                                        registers["clk_core, ungated"][1] + registers["Other clocks, ungated"][1]]
    rows = [[group, registers[group][0], share(registers[group][0], count), mw(registers[group][1]), share(registers[group][1], flop_power)]
            for group in ["clk_core, ungated", "clk_core, gated", "Other clocks, ungated", "Ungated, all clocks"]]
    rows.append(["All", count, share(count, count), mw(flop_power), share(flop_power, flop_power)])
    table("Registers", ["Registers", "Count", "Share", "Flop mW", "Share"], rows,
          "Registers are sg13g2_sdfrbp* and sg13g2_dfrbp* cells. Other clocks are those not in clock_flops.tsv.")

    # Find the ungated registers whose output never changes in the workload, by register
    idle = defaultdict(lambda: [0, 0, 0.0])
    for name, gated in gating.items():
        if gated or name not in power:
            continue
        if f"{name}.Q" not in activity:
            raise InputError(f"{arguments.activity}: no activity for {name}.Q")
        register = re.sub(r"\[\d+\]", "", name.split("$")[0])
        idle[register][0] += 1
        if activity[f"{name}.Q"][0] == 0.0:
            idle[register][1] += 1
            idle[register][2] += power[name]["total_w"]
    rows = [[register, total, still, mw(watts, 3)] for register, (total, still, watts) in
            sorted(idle.items(), key=lambda item: -item[1][2]) if still]
    idle_count = sum(row[2] for row in rows)
    idle_power = sum(value[2] for value in idle.values())
    table("Ungated registers that never change", ["Register", "Bits", "Never change", "Flop mW"],
          rows[:20] + [["All", sum(value[0] for value in idle.values()), idle_count, mw(idle_power, 3)]],
          "Ungated clk_core registers whose Q has no toggle in the workload, the 20 largest by flop power. "
          "All counts every ungated clk_core register and those that never change.")

    # Count the cells between scan flops
    leaves = {clean(row["flop"]): clean(row["leaf"]) for row in clock_flops}
    paths = {}

    def path(leaf):
        if leaf not in paths:
            chain = [leaf]
            while chain[-1] != "port":
                if chain[-1] not in tree or len(chain) > len(tree):
                    raise InputError(f"clock_cells.tsv: cannot walk from {leaf} up to the port")
                chain.append(clean(tree[chain[-1]]["driver"]))
            paths[leaf] = chain
        return paths[leaf]

    scan_cells = Counter()
    scan_power = defaultdict(float)
    by_arrival = defaultdict(lambda: [0, 0, 0])
    by_tree = defaultdict(lambda: [0, 0, 0])
    ports = [0, 0]
    for hop in scan_hops:
        between = [name for name in hop["cell_names"].split(",") if name]
        if len(between) != hop["cells"]:
            raise InputError(f"scan_hops.tsv: {hop['capture']} lists {len(between)} cells, expected {hop['cells']:.0f}")
        for name in between:
            entry = lookup(name, "scan_hops.tsv")
            scan_cells[entry["cell"]] += 1
            scan_power[entry["cell"]] += entry["total_w"]
        if hop["launch"].startswith("port:"):
            ports[0] += 1
            ports[1] += len(between)
            continue
        try:
            skew = 1000.0 * (hop["capture_clock_ns"] - float(hop["launch_clock_ns"]))
        except ValueError:
            raise InputError(f"scan_hops.tsv: {hop['capture']} has no launch clock") from None
        capture, launch = clean(hop["capture"]), clean(hop["launch"])
        if capture in leaves and launch in leaves:
            shared = set(path(leaves[launch]))
            depth = next(index for index, cell in enumerate(path(leaves[capture])) if cell in shared)
        else:
            depth = "not both on clk_core"
        for histogram, key in ((by_arrival, 25 * math.floor(skew / 25)), (by_tree, depth)):
            histogram[key][0] += 1
            histogram[key][1] += bool(between)
            histogram[key][2] += len(between)
    hops_with = sum(1 for hop in scan_hops if hop["cells"])
    table("Scan hops", ["Hops", "Count"], [
        ["All hops", len(scan_hops)], ["Hops from a scan input port", ports[0]], ["Hops with cells", hops_with],
        ["Cells", sum(scan_cells.values())], ["Cells on hops from a port", ports[1]]])
    rows = [[cell, number, mw(scan_power[cell], 3)] for cell, number in scan_cells.most_common()]
    rows.append(["All", sum(scan_cells.values()), mw(sum(scan_power.values()), 3)])
    table("Cells between scan flops", ["Cell", "Count", "mW"], rows, "Power is the data-side power of these cells.")
    rows = [[f"{low} to {low + 25}", *by_arrival[low]] for low in sorted(by_arrival)]
    table("Scan hops by clock arrival, capture minus launch (fast corner)", ["Arrival difference ps", "Hops", "With cells", "Cells"], rows,
          "Hops from a port have no launch clock and are left out.")
    numbered = sorted(key for key in by_tree if isinstance(key, int))
    rows = [["0 (same leaf)" if key == 0 else str(key), *by_tree[key]] for key in numbered]
    rows += [[key, *value] for key, value in by_tree.items() if not isinstance(key, int)]
    table("Scan hops by clock tree distance", ["Tree cells", "Hops", "With cells", "Cells"], rows,
          "Tree cells are counted from the capture flop's leaf up to, not including, the lowest cell shared with the launch flop's path. "
          "Hops from a port are left out.")

    # Sum the memories
    memories = sorted((name, row) for name, row in power.items() if row["cell"].startswith("RM_"))
    memory_power = sum(row["total_w"] for name, row in memories)
    rows = [[name, row["cell"], mw(row["total_w"], 3)] for name, row in memories] + [["All", "", mw(memory_power, 3)]]
    table("Memories", ["Instance", "Cell", "mW"], rows)

    # Find logic cells with slack to spare at both corners
    oversized = defaultdict(lambda: [0, 0.0, 0.0])
    for row in setup_slack:
        name = clean(row["instance"])
        if name not in hold_slack:
            raise InputError(f"{fast / 'logic_slack.tsv'}: no row for {row['instance']}")
        if row["setup_slack_ns"] > 1.0 and hold_slack[name]["hold_slack_ns"] > 0.1:
            size = re.search(r"_(\d+)$", row["cell"])
            if not size:
                raise InputError(f"{slow / 'logic_slack.tsv'}: no drive size in {row['cell']}")
            entry = lookup(name, "logic_slack.tsv")
            oversized[row["cell"]][0] += 1
            oversized[row["cell"]][1] += entry["total_w"]
            oversized[row["cell"]][2] += entry["total_w"] / int(size[1])
    rows = [[cell, value[0], mw(value[1], 3), mw(value[2], 3)] for cell, value in sorted(oversized.items(), key=lambda item: -item[1][1])]
    rows.append(["All", sum(value[0] for value in oversized.values()), mw(sum(value[1] for value in oversized.values()), 3),
                 mw(sum(value[2] for value in oversized.values()), 3)])
    table("Logic cells above the smallest drive with slack to spare", ["Cell", "Count", "mW", "mW at smallest drive"], rows,
          "Setup slack over 1.0 ns at the slow corner and hold slack over 0.1 ns at the fast corner. "
          "The smallest-drive power is an estimate, the cell's power times 1/size.")

    # Sum the rest
    rest = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        if name in tree or name.startswith("clkbuf_") or FLOP.match(row["cell"]) or row["cell"].startswith("RM_"):
            continue
        if re.match(r"sg13g2_(fill|decap)", row["cell"]):
            group = "Fill"
        elif name.startswith("hold"):
            group = "Hold cells (hold*)"
        elif row["cell"].startswith("sg13g2_dly"):
            group = "Delay cells (sg13g2_dly*)"
        else:
            group = "Logic"
        rest[group][0] += 1
        rest[group][1] += row["total_w"]
    rows = [[group, rest[group][0], mw(rest[group][1]), share(rest[group][1], total)]
            for group in ["Logic", "Hold cells (hold*)", "Delay cells (sg13g2_dly*)", "Fill"] if group in rest]
    accounted = clock + other_clock + flop_power + memory_power + sum(value[1] for value in rest.values())
    rows.append(["All parts", "", mw(accounted), share(accounted, total)])
    table("Rest of the layout", ["Part", "Count", "mW", "Share"], rows,
          "All parts adds the clock trees, registers and memories to the rows above.")

    # Write the headline figures
    if arguments.json:
        figures = {
            "total_mw": total * 1e3, "clock_mw": clock * 1e3, "other_clock_trees_mw": other_clock * 1e3,
            "clock_parts_mw": {label: parts[label]["total"] * 1e3 for label in PARTS if label in parts},
            "clock_switching_mw": {label: value * 1e3 for label, value in loads.items()},
            "registers": {group: registers[group][0] for group in ["clk_core, ungated", "clk_core, gated", "Other clocks, ungated"]},
            "register_mw": flop_power * 1e3, "scan_cells": sum(scan_cells.values()), "scan_cells_mw": sum(scan_power.values()) * 1e3,
            "memory_mw": memory_power * 1e3}
        Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")
        print(f"Wrote {arguments.json}", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown.py: error: {error}", file=sys.stderr)
        sys.exit(1)

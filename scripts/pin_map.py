#!/usr/bin/env python3
"""Pin map of the routed block"""

import argparse
import re
import sys
from collections import defaultdict

# Bits of one bus further apart than this along an edge get rows of their own
CLUSTER_GAP_UM = 250.0

EDGE_ORDER = ("north", "east", "south", "west")

HEADER = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;$")
ATTRIBUTE = re.compile(r"\+\s+(SPECIAL|DIRECTION\s+(\w+)|USE\s+(\w+))")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def say(message):
    print(f"pin_map: {message}", file=sys.stderr, flush=True)


def fail(message):
    sys.exit(f"pin_map: {message}")


def read_pins(path):
    """Return the DEF unit, the die size in um and every pin with its shapes in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or a PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        fail(f"the die of {path} does not start at the origin")

    # Read every line of the section, and stop on any that is not understood
    pins = []
    pin = None
    for number, line in enumerate(section.group(2).splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        header = HEADER.match(line)
        if header:
            pin = {"name": header.group(1), "direction": "", "use": "SIGNAL", "shapes": [], "origin": None}
            pins.append(pin)
            rest = header.group(3)
            for attribute in ATTRIBUTE.finditer(rest):
                if attribute.group(2):
                    pin["direction"] = attribute.group(2)
                if attribute.group(3):
                    pin["use"] = attribute.group(3)
            if ATTRIBUTE.sub("", rest).strip():
                fail(f"PINS line {number}: unread attribute in '{line}'")
            continue
        if pin is None:
            fail(f"PINS line {number}: '{line}' before the first pin")
        if line == "+ PORT":
            continue
        shape = SHAPE.match(line)
        if shape:
            pin["shapes"].append((shape.group(1), *(int(value) for value in shape.groups()[1:])))
            continue
        placement = PLACEMENT.match(line)
        if placement:
            if placement.group(4) != "N":
                fail(f"PINS line {number}: {pin['name']} has orientation {placement.group(4)}, only N is read")
            pin["origin"] = (int(placement.group(2)), int(placement.group(3)))
            continue
        fail(f"PINS line {number}: cannot read '{line}'")

    if len(pins) != int(section.group(1)):
        fail(f"the PINS section announces {section.group(1)} pins and holds {len(pins)}")

    # Move every shape to the die's coordinates in um
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            fail(f"{pin['name']} has no placement or no shape")
        ox, oy = pin["origin"]
        pin["boxes"] = [(layer, (ox + ax) / scale, (oy + ay) / scale, (ox + bx) / scale, (oy + by) / scale)
                        for layer, ax, ay, bx, by in pin["shapes"]]
    return scale, x1 / scale, y1 / scale, pins


def edge_of(pin, width, height):
    """Name the die edge that every shape of a pin touches."""
    edges = set()
    for _, ax, ay, bx, by in pin["boxes"]:
        touched = [name for name, hit in (("west", ax <= 0), ("east", bx >= width),
                                          ("south", ay <= 0), ("north", by >= height)) if hit]
        if len(touched) != 1:
            return None
        edges.update(touched)
    return edges.pop() if len(edges) == 1 else None


def bits_text(base, indices):
    """Write a bus slice as base[0..7] or base[0,2..5]."""
    if indices == [None]:
        return base
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{a}" if a == b else f"{a},{b}" if b == a + 1 else f"{a}..{b}" for a, b in runs]
    return f"{base}[{','.join(parts)}]"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/results/route_eco.def")
    parser.add_argument("--only", choices=("signals", "supplies"), help="print one of the two tables")
    args = parser.parse_args()

    say(f"reading {args.def_file}")
    _, width, height, pins = read_pins(args.def_file)
    say(f"{len(pins)} pins on a die of {width:g} x {height:g} um")

    # Sort the signal pins onto their edges, keeping each bus together by layer
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        edge = edge_of(pin, width, height)
        if edge is None:
            fail(f"{pin['name']} does not sit on exactly one edge of the die")
        layers = sorted({box[0] for box in pin["boxes"]})
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        along = [box[2] if edge in ("west", "east") else box[1] for box in pin["boxes"]]
        along += [box[4] if edge in ("west", "east") else box[3] for box in pin["boxes"]]
        centre = (min(along) + max(along)) / 2
        groups[(edge, base, pin["direction"], "+".join(layers))].append((centre, index))

    # Split each bus where its bits lie far apart, then order rows along the edge
    rows = []
    for (edge, base, direction, layers), members in groups.items():
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] > CLUSTER_GAP_UM:
                clusters.append([])
            clusters[-1].append(member)
        for cluster in clusters:
            low, high = cluster[0][0], cluster[-1][0]
            indices = sorted(index for _, index in cluster) if cluster[0][1] is not None else [None]
            axis = "y" if edge in ("west", "east") else "x"
            span = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
            rows.append((EDGE_ORDER.index(edge), -high if axis == "y" else low, edge, bits_text(base, indices),
                         direction.lower(), layers, len(cluster), span))
    rows.sort(key=lambda row: (row[0], row[1], row[3]))
    signal_count = sum(row[6] for row in rows)
    say(f"{signal_count} signal pins in {len(rows)} rows")

    # Describe the supply stripes by their first centre, pitch, width and extent
    supply_rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({box[0] for box in pin["boxes"]})
        centres = sorted(round((box[1] + box[3]) / 2, 3) for box in pin["boxes"])
        widths = {round(box[3] - box[1], 3) for box in pin["boxes"]}
        bottoms = {round(box[2], 3) for box in pin["boxes"]}
        tops = {round(box[4], 3) for box in pin["boxes"]}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(bottoms) != 1 or len(tops) != 1 or len(pitches) > 1:
            fail(f"{pin['name']} is not a set of equal, evenly spaced stripes, which this table cannot describe")
        pitch = pitches.pop() if pitches else 0.0
        supply_rows.append((f"``{pin['name']}``", layers[0], len(centres), f"{centres[0]:.2f} + {pitch:g} k",
                            f"{widths.pop():g}", f"{bottoms.pop():.2f} to {tops.pop():.2f}"))
    say(f"{len(supply_rows)} supply pins")

    tables = []
    if args.only != "supplies":
        tables.append(table(("Edge", "Port", "Direction", "Layer", "Pins", "Span (um)"),
                            [(edge.capitalize(), f"``{name}``", direction, layers, count, span)
                             for _, _, edge, name, direction, layers, count, span in rows]))
    if args.only != "signals":
        tables.append(table(("Supply", "Layer", "Stripes", "Centre x (um), k = 0, 1, ...", "Width (um)",
                             "Extent y (um)"), supply_rows))
    print(f".. Generated by scripts/pin_map.py from {args.def_file}; do not edit by hand.")
    print()
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()

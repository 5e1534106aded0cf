#!/usr/bin/env python3
"""Supply feed points for sign-off's static drop analysis"""

import argparse
import re
import sys

# Assumed chip straps on TopMetal2, horizontal, across the block
STRAP_PITCH = 100.0
STRAP_WIDTH = 10.0
STRAP_CENTRES = {"VSS": 25.0, "VDD": 75.0}


def stripes(def_text):
    """Return the x centre and y extent of each TopMetal1 stripe, by supply net."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        shapes = re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", block)
        if shapes:
            found[net] = sorted({(int(x) / units, int(y1) / units, int(y2) / units) for x, y1, y2 in shapes})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        found = stripes(handle.read())

    print("# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes:")
    print(f"# straps {STRAP_WIDTH:g} um wide, each net's repeating every {STRAP_PITCH:g} um, VSS centred at"
          f" {STRAP_CENTRES['VSS']:g} um and VDD at {STRAP_CENTRES['VDD']:g} um above the block's origin.")
    print(f"# Written by scripts/supply_sources.py from the routed DEF; do not edit by hand.")
    print("[power]")
    for net in ("VDD", "VSS"):
        if net not in found:
            sys.exit(f"supply_sources: no TopMetal1 stripes of {net} in {args.def_file}")
        bottom = max(y1 for _, y1, _ in found[net])
        top = min(y2 for _, _, y2 in found[net])
        rows = []
        y = STRAP_CENTRES[net]
        while y <= top:
            if y >= bottom:
                rows.append(y)
            y += STRAP_PITCH
        points = [f'["TopMetal1", {x:.2f}, {y:.1f}]' for y in rows for x, _, _ in found[net]]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")
        print(f"# {net}: {len(found[net])} stripes x {len(rows)} straps = {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()

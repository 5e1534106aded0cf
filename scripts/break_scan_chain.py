#!/usr/bin/env python3
"""Broken scan chain for the shift check"""

import argparse
import re
import sys

from scan_shift import BUFFER, read_netlist, trace_chains


def rewrite_pin(text, cell, name, pin, connection):
    # Find the instance's statement and change one pin in it
    start = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"break_scan_chain: {name} not found")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({connection})", text[start.start():end])
    if count != 1:
        raise SystemExit(f"break_scan_chain: {name} has {count} {pin} pins")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=("cut", "scan_enable"), required=True,
                        help="cut opens the output of the chain's middle buffer or delay cell, "
                             "scan_enable ties its middle flop's SCE low")
    arguments = parser.parse_args()

    print(f"break_scan_chain: reading {arguments.netlist}")
    text = open(arguments.netlist).read()
    _, instances = read_netlist(arguments.netlist)
    order, _, passed = trace_chains(instances, arguments.chains)[arguments.chain]

    if arguments.fault == "cut":
        buffers = [name for name in passed if BUFFER.match(instances[name][0])]
        if not buffers:
            raise SystemExit(f"break_scan_chain: chain {arguments.chain} has no buffer or delay cell")
        name = buffers[len(buffers) // 2]
        text = rewrite_pin(text, instances[name][0], name, "X", "")
        print(f"break_scan_chain: chain {arguments.chain}: output of {instances[name][0]} {name} left open")
    else:
        position = len(order) // 2
        name = order[position][0]
        text = rewrite_pin(text, instances[name][0], name, "SCE", "1'b0")
        print(f"break_scan_chain: chain {arguments.chain}: SCE of flop {position} ({name}) tied low")

    # Name the generator in the copy
    header = f"// Written by scripts/break_scan_chain.py from {arguments.netlist}: chain {arguments.chain}, {arguments.fault}\n"
    open(arguments.output, "w").write(header + text)
    print(f"break_scan_chain: wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())

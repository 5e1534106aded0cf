#!/usr/bin/env python3
"""Scan shift check of a netlist's chains"""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


def read_netlist(path):
    """Return instances as {name: (cell, {pin: net})} and the top's name."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"\bmodule\s+(\S+)", text).group(1)
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    return top, instances


def trace_chains(instances, chains):
    """Follow each chain from scan_in[i] to scan_out[i] through buffers, delay cells and inverters.

    Each chain comes back as its flops with their polarity, the polarity of scan_out and the cells passed.
    """
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "GCLK", "A_DOUT"):
                loads[net].append((name, pin))

    def follow(net, inverted, passed):
        # Return the next scan flop or the port reached from a net, with the cells passed on the way
        if re.fullmatch(r"scan_out\[\d+\]", net):
            return ("port", net, inverted, passed)
        found = []
        for name, pin in loads[net]:
            cell = instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted, passed))
            elif BUFFER.match(cell) and pin == "A" and "X" in instances[name][1]:
                found.append(follow(instances[name][1]["X"], inverted, passed + [name]))
            elif INVERTER.match(cell) and pin == "A" and "Y" in instances[name][1]:
                found.append(follow(instances[name][1]["Y"], not inverted, passed + [name]))
        found = [item for item in found if item is not None]
        if len(found) > 1:
            raise SystemExit(f"scan_shift: net {net} feeds {len(found)} chain elements")
        return found[0] if found else None

    result = []
    for index in range(chains):
        order = []
        passed = []
        step = follow(f"scan_in[{index}]", False, [])
        while step is not None and step[0] == "flop":
            name, inverted = step[1], step[2]
            order.append((name, inverted))
            passed += step[3]
            if len(order) > 100000:
                raise SystemExit(f"scan_shift: chain {index} loops")
            step = follow(instances[name][1]["Q"], inverted, [])
        if step is None:
            raise SystemExit(f"scan_shift: chain {index} is broken after {len(order)} flops")
        if step[1] != f"scan_out[{index}]":
            raise SystemExit(f"scan_shift: chain {index} ends on {step[1]}")
        result.append((order, step[2], passed + step[3]))

    # Every scan flop must sit on exactly one chain
    on_chains = Counter(name for order, _, _ in result for name, _ in order)
    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        raise SystemExit(f"scan_shift: {len(twice)} flops on more than one chain, first {twice[0]}")
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chains]
    if missing:
        raise SystemExit(f"scan_shift: {len(missing)} of {len(scan_flops)} scan flops on no chain, first {missing[0]}")
    return result


def clock_roots(instances, order):
    """Name the port, or the first cell that is not a buffer, inverter or clock gate, behind each flop's clock."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    roots = Counter()
    for flop, _ in order:
        net = instances[flop][1]["CLK"]
        while net in drivers:
            cell, pins = instances[drivers[net]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                net = f"{cell} {drivers[net]}"
                break
        roots[net] += 1
    return roots


def write_bench(path, top, traced, shift_cycles, seed, swap):
    rng = random.Random(seed)
    lines = []
    lines.append("// Generated by scripts/scan_shift.py: shift check of the scan chains")
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_shift_tb;")
    lines.append("  logic clk_core = 1'b0;")
    lines.append("  logic hclk = 1'b0;")
    lines.append("  logic [15:0] scan_in = '0;")
    lines.append("  wire [15:0] scan_out;")
    lines.append("  int errors = 0;")
    lines.append(f"  int chain_errors [{len(traced)}];")
    lines.append(f"  {top} dut (.clk_core(clk_core), .hclk(hclk), .rst_core_n(1'b1), .hresetn(1'b1),")
    lines.append("    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),")
    lines.append("    .adc_valid('0), .adc_data('0), .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0),")
    lines.append("    .ahb_hsize('0), .ahb_hwdata('0), .ahb_hready(1'b1), .bist_en(1'b0), .bist_sel('0), .bist_addr('0),")
    lines.append("    .bist_din('0), .bist_bm('0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0));")
    patterns = []
    for index in range(len(traced)):
        bits = [rng.randint(0, 1) for _ in range(shift_cycles)]
        patterns.append(bits)
    lines.append("  initial begin")
    # Both clocks step together, one shift per cycle, so every chain shifts once a cycle
    lines.append(f"    for (int cycle = 0; cycle < {shift_cycles}; cycle++) begin")
    for index in range(len(traced)):
        word = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"      scan_in[{index}] = {shift_cycles}'b{word} >> cycle;")
    lines.append("      #5 clk_core = 1'b1; hclk = 1'b1;")
    lines.append("      #5 clk_core = 1'b0; hclk = 1'b0;")
    # Check each scan_out against the bit that entered its chain a chain length earlier
    for index, (order, inverted, _) in enumerate(traced):
        length = len(order)
        lines.append(f"      if (cycle >= {length - 1}) begin")
        expected = "expected_%d" % index
        lines.append(f"        logic {expected};")
        lines.append(f"        {expected} = ({shift_cycles}'b{''.join(str(b) for b in reversed(patterns[index]))} >> (cycle - {length - 1})) & 1'b1;")
        if inverted:
            lines.append(f"        {expected} = ~{expected};")
        lines.append(f"        if (scan_out[{index}] !== {expected}) begin")
        lines.append(f"          errors++;")
        lines.append(f"          chain_errors[{index}]++;")
        lines.append(f"          if (errors < 10) $display(\"scan_shift: chain {index} scan_out %b, expected %b, cycle %0d\", scan_out[{index}], {expected}, cycle);")
        lines.append("        end")
        lines.append("      end")
        # After exactly the chain's length, every flop holds the bit shifted in that many cycles before
        lines.append(f"      if (cycle == {length - 1}) begin")
        names = [name for name, _ in order]
        # A deliberately wrong order: swap the first two neighbours that expect different bits
        if swap and index == 0:
            expected = [patterns[index][length - 1 - position] for position in range(length)]
            for position in range(length - 1):
                if expected[position] != expected[position + 1]:
                    names[position], names[position + 1] = names[position + 1], names[position]
                    break
        for position, ((_, flop_inverted), name) in enumerate(zip(order, names)):
            bit = patterns[index][length - 1 - position]
            value = bit ^ (1 if flop_inverted else 0)
            lines.append(f"        if (dut.{name} .Q !== 1'b{value}) begin errors++; chain_errors[{index}]++; if (errors < 10) $display(\"scan_shift: chain {index} flop {position} holds %b, expected {value}\", dut.{name} .Q); end")
        lines.append("      end")
    lines.append(f"      if (cycle % 256 == 255) $display(\"scan_shift: %0d of {shift_cycles} shift cycles, %0d mismatches\", cycle + 1, errors);")
    lines.append("    end")
    lines.append(f"    for (int index = 0; index < {len(traced)}; index++) $display(\"scan_shift: chain %0d, %0d mismatches\", index, chain_errors[index]);")
    lines.append("    $display(\"scan_shift: %0d mismatches over %0d chains\", errors, " + str(len(traced)) + ");")
    lines.append("    if (errors != 0) $error(\"scan_shift: chains do not shift as traced\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("bench")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", action="store_true", help="expect two flops of chain 0 in the wrong order")
    arguments = parser.parse_args()

    print(f"scan_shift: reading {arguments.netlist}")
    top, instances = read_netlist(arguments.netlist)
    traced = trace_chains(instances, arguments.chains)
    between = Counter()
    for index, (order, inverted, passed) in enumerate(traced):
        clocks = ", ".join(f"{count} on {root}" for root, count in clock_roots(instances, order).most_common())
        print(f"scan_shift: chain {index}: {len(order)} flops ({clocks}), {len(passed)} cells between, "
              f"output {'inverted' if inverted else 'true'}")
        between.update(instances[name][0] for name in passed)
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(between.items())) or "none"
    print(f"scan_shift: cells on the chains between flops and ports: {cells}")
    longest = max(len(order) for order, _, _ in traced)
    write_bench(arguments.bench, top, traced, longest + 16, arguments.seed, arguments.swap)
    print(f"scan_shift: wrote {arguments.bench} for {longest + 16} shift cycles")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Functional patch of a routed layout: the fan-in cones of changed registers and outputs.

The registers and outputs that change come from scripts/eco_changed.py. The patched netlist and the netlist of
the base routed layout are simulated on the same random patterns, with registers, memories, clock gates and ports
as inputs of the same name. The new cone of each changed endpoint is copied from the patched netlist down to the
first nets whose values a net of the layout also takes, and is written as a Tcl patch for the layout tool. The
layout's own netlist is read, and not the one that it was built from, because its repairs rebuilt some logic under
the old cell names. Equal values on the patterns do not prove equal functions, so the patched layout's netlist is proved equal to
the patched RTL afterwards.
"""
import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(100000)

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)|^RM_")
DRIVE_SUFFIX = re.compile(r"_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){},.;]")


def register_key(name):
    """Name of a register without the synthesis suffix that tells its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_netlist(path):
    """Return ports {name: direction} and cells {name: (master, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    cells = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]", statement)
            name = words[-1]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] in ("module", "endmodule", "wire", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"eco_cone: {path} has an assign statement, which this script does not read")
            continue
        tokens = [token.strip() for token in TOKEN.findall(statement)]
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                position += 2
                nets = []
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token.lstrip("\\"))
                    position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            position += 1
        cells[name] = (master, pins)
    return ports, cells


def is_output(master, pin):
    if master.startswith("RM_"):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_cone: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def simulate(self, functions, leaves, width):
        """Value of every net over random patterns, with the same pattern on every leaf of the same name."""
        mask = (1 << width) - 1
        values = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if re.match(r"\d+'b", current):
                    values[current] = mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                if current not in self.driver:
                    if self.ports.get(current) != "input":
                        raise SystemExit(f"eco_cone: net {current} has no driver")
                    values[current] = leaves(f"port {current}")
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if self.sequential(name):
                    base = leaves(f"state {register_key(name)} {'Q' if pin == 'Q_N' else pin}")
                    values[current] = (~base & mask) if pin == "Q_N" else base
                    stack.pop()
                    continue
                waiting = [n for p, n in pins.items() if not is_output(master, p) and n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {p: values[n] for p, n in pins.items() if not is_output(master, p)}
                values[current] = functions[master][pin](inputs) & mask
                stack.pop()
            return values[net]

        for net in list(self.driver) + [p for p, d in self.ports.items() if d == "input"]:
            value(net)
        return values

    def depths(self):
        """Logic depth of every net: cells from the nearest register, memory, clock gate or port, on the longest way."""
        depth = {}
        for start in list(self.driver):
            stack = [start]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                if current not in self.driver or self.sequential(self.driver[current][0]):
                    depth[current] = 0
                    stack.pop()
                    continue
                master, pins = self.cells[self.driver[current][0]]
                inputs = [n for p, n in pins.items() if not is_output(master, p)]
                waiting = [n for n in inputs if n not in depth]
                if waiting:
                    stack.extend(waiting)
                    continue
                depth[current] = 1 + max((depth[n] for n in inputs), default=0)
                stack.pop()
        return depth

    def endpoints(self):
        """Every input pin of a register, memory or clock gate, and every output port, with its net."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if not is_output(master, pin):
                    points[(register_key(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def read_functions(paths):
    """Output functions of the kit's combinational cells, as Python functions of their input values."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if found and cell and pin:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                if re.search(r"\bI?Q\b|\bIQN\b", expression):
                    continue
                code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression).replace("1", "-1") if expression.strip() == "1" else \
                    re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                functions.setdefault(cell, {})[pin] = eval(f"lambda v: {code}")
    return functions


def read_layout_cells(def_path):
    """Instance names and masters of the routed layout's DEF."""
    cells = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            cells[words[1].replace("\\", "")] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base routed layout")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="routed DEF of the base layout")
    parser.add_argument("--changed", required=True, help="registers and outputs whose function the patch changes")
    parser.add_argument("--tcl", required=True, help="patch for the layout tool")
    parser.add_argument("--json", required=True, help="summary")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell library")
    parser.add_argument("--depth-slack", type=int, default=8, help="cells by which a reused net's cone may be deeper")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    print(f"eco_cone: reading {args.base}")
    base = Netlist(args.base)
    print(f"eco_cone: reading {args.patched}")
    patched = Netlist(args.patched)
    layout = read_layout_cells(args.layout)
    print(f"eco_cone: {len(base.cells)} and {len(patched.cells)} cells, {len(layout)} in the layout")

    # Registers, memories and clock gates must stand in both netlists and in the layout under one name
    base_state = {register_key(n): n for n in base.cells if base.sequential(n)}
    patched_state = {register_key(n): n for n in patched.cells if patched.sequential(n)}
    layout_state = {register_key(n): n for n in layout if register_key(n) in base_state}
    if set(base_state) != set(patched_state):
        added = sorted(set(patched_state) - set(base_state))
        removed = sorted(set(base_state) - set(patched_state))
        raise SystemExit(f"eco_cone: the patch adds registers {added[:10]} or removes {removed[:10]}, which an ECO here cannot take")
    missing = sorted(set(base_state) - set(layout_state))
    if missing:
        raise SystemExit(f"eco_cone: registers {missing[:10]} are not in the layout")
    if set(base.ports) != set(patched.ports):
        raise SystemExit("eco_cone: the patch changes the ports")

    # Endpoints whose function the patch changes: the data input of each changed register, and changed outputs
    patched_points = patched.endpoints()
    changed = []
    for line in open(args.changed):
        key = line.strip()
        if not key:
            continue
        point = ("port", key[5:]) if key.startswith("port ") else (key, "D")
        if point not in patched_points:
            raise SystemExit(f"eco_cone: changed state {key} has no data input in {args.patched}")
        changed.append(point)
    print(f"eco_cone: {len(changed)} endpoints change, of {len(patched_points)}")

    # Simulate both netlists on the same random patterns: a quarter uniform, then blocks whose bits are mostly low or
    # mostly high to different degrees, then blocks in which each register word holds a small signed value (its bits
    # from a threshold up copy one sign), so that rare values such as short vectors and idle phases occur
    functions = read_functions(args.liberty)
    block = 4096
    mixes = [1, 2, 2, 4, 4, 8, 8]
    thresholds = list(range(1, 28, 2))
    width = block * (2 + len(mixes) + len(thresholds))

    def leaves(name):
        generator = random.Random(name)
        value = generator.getrandbits(2 * block)
        shift = 2 * block
        for index, count in enumerate(mixes):
            words = [generator.getrandbits(block) for _ in range(count)]
            part = words[0]
            for word in words[1:]:
                part = (part & word) if index % 2 == 0 else (part | word)
            value |= part << shift
            shift += block
        found = re.match(r"state (.*)\[(\d+)\] Q$", name)
        word, bit = (found.group(1), int(found.group(2))) if found else (name, 0)
        signs = random.Random("sign " + word)
        for threshold in thresholds:
            sign = signs.getrandbits(block)
            part = generator.getrandbits(block) if bit < threshold else sign
            value |= part << shift
            shift += block
        return value

    print("eco_cone: simulating both netlists")
    base_values = base.simulate(functions, leaves, width)
    patched_values = patched.simulate(functions, leaves, width)
    # Keep the old cone of an endpoint whose inputs changed in form but whose value does not on any pattern
    base_points = base.endpoints()
    kept = [point for point in changed if point[0] != "port" and patched_values[patched_points[point]] == base_values[base_points[point]]]
    for point in kept:
        print(f"eco_cone: {' '.join(point)} takes its old values on every pattern, so its old cone stays")
    changed = [point for point in changed if point not in kept]

    # Nets of the base netlist that the layout still drives under the same cell name and function, with a value that
    # is neither nearly constant nor rare
    def telling(value):
        ones = bin(value).count("1")
        return width // 200 < ones < width - width // 200

    # A net is reused only where its cone in the layout is at most --depth-slack cells deeper than the new one, so
    # that a shallow new function is not taken from a deep old chain that had slack to spare in the old logic. With
    # no bound the new start values came from the old bit-length chain and missed setup by 2.3 ns; with a bound of
    # 1 the ECO rebuilt more of the sized old logic and missed by 0.48 ns, with 4 by 0.20 ns and with 8 by 0.18 ns.
    base_depth = base.depths()
    patched_depth = patched.depths()
    reusable = {}
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        if not telling(base_values[net]):
            continue
        if base.sequential(name):
            layout_name = layout_state.get(register_key(name))
        else:
            layout_name = name if DRIVE_SUFFIX.sub("", layout.get(name, "")) == DRIVE_SUFFIX.sub("", master) else None
        if layout_name:
            known = reusable.get(base_values[net])
            if known is None or base_depth[net] < known[2]:
                reusable[base_values[net]] = (layout_name, pin, base_depth[net])
    for port, direction in base.ports.items():
        if direction == "input":
            reusable.setdefault(base_values[port], ("port", port, 0))

    # Copy the new cone down to reusable nets
    new_cells = {}
    new_nets = {}
    reused = {}

    def reference(net):
        """Name of the layout net that carries a net of the patched netlist."""
        if re.match(r"\d+'b", net):
            raise SystemExit(f"eco_cone: constant {net} on a cone input; the synthesis writes tie cells")
        found = reusable.get(patched_values[net]) if telling(patched_values[net]) else None
        if found and found[2] <= patched_depth.get(net, 0) + args.depth_slack:
            reused[net] = found[:2]
            return {"driver": list(found[:2])}
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            name, pin = patched.driver[net]
            if patched.sequential(name):
                raise SystemExit(f"eco_cone: state {name} has no reusable net")
            copy(name)
        return {"net": new_nets[net]}

    def copy(name):
        if name in new_cells:
            return
        master, pins = patched.cells[name]
        entry = {"name": f"{args.prefix}{len(new_cells)}", "master": master, "pins": {}}
        new_cells[name] = entry
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                entry["pins"][pin] = {"net": new_nets[net]} if net in new_nets else None
            else:
                entry["pins"][pin] = reference(net)

    endpoints = []
    for point in changed:
        net = patched_points[point]
        source = reference(net)
        kind, pin = point
        target = ["port", pin] if kind == "port" else [layout_state[kind], pin]
        endpoints.append({"endpoint": target, "source": source})

    # Outputs of copied cells that drive nothing in the cone stay open
    for name, entry in new_cells.items():
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if is_output(master, pin) and entry["pins"][pin] is None:
                entry["pins"][pin] = {"net": new_nets[net]} if net in new_nets else {"open": True}

    # Write the patch
    def tcl_ref(ref):
        if "net" in ref:
            return "{net " + ref["net"] + "}"
        return "{driver {" + " ".join("{" + part + "}" for part in ref["driver"]) + "}}"

    with open(args.tcl, "w") as handle:
        handle.write("# Functional patch written by scripts/eco_cone.py; do not edit\n")
        for net in new_nets.values():
            handle.write(f"eco_net {net}\n")
        for entry in new_cells.values():
            handle.write(f"eco_cell {entry['name']} {entry['master']}\n")
            for pin, ref in entry["pins"].items():
                if "open" not in ref:
                    handle.write(f"eco_connect {entry['name']} {pin} {tcl_ref(ref)}\n")
        for item in endpoints:
            endpoint = " ".join("{" + part + "}" for part in item["endpoint"])
            handle.write(f"eco_endpoint {{{endpoint}}} {tcl_ref(item['source'])}\n")

    registers = sorted({point[0] for point in changed if point[0] != "port"})
    summary = {
        "changed_endpoints": [" ".join(point) for point in changed],
        "kept_endpoints": [" ".join(point) for point in kept],
        "changed_registers": registers,
        "cone_cells": len(new_cells),
        "cone_nets": len(new_nets),
        "reused_nets": len(reused),
        "cone_masters": dict(Counter(entry["master"] for entry in new_cells.values()).most_common()),
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_cone: {len(registers)} registers and {sum(1 for p in changed if p[0] == 'port')} outputs changed")
    for point in changed[:200]:
        print(f"eco_cone:   {' '.join(point)}")
    print(f"eco_cone: cone of {len(new_cells)} cells and {len(new_nets)} nets, {len(reused)} nets of the layout reused")
    print(f"eco_cone: wrote {args.tcl}")


if __name__ == "__main__":
    main()

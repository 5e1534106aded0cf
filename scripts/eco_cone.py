#!/usr/bin/env python3
"""Functional patch of a routed layout"""
import argparse
import itertools
import json
import random
import re
import sys
from collections import Counter, defaultdict

import numpy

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


def find_cut(base, patched_values, functions, mask, base_values, targets, endpoint_pins, sources, loop_registers, depth_limit):
    """Walk back from each changed data input through the base netlist, keeping every cell whose output can take
    its new function from one input whose value is changed where that input decides the output.

    A net is changed in place only where the cell that asked for it is its only load. The walk ends where some net
    of the patched cone takes the asked values wherever they matter, and the asking input is moved to new logic
    for that net. Returns the cells kept with a changed input, the moved inputs with their patched nets, and the
    nets whose function changes in place.
    """
    by_care = {}

    def lookup(required, care):
        index = by_care.get(care)
        if index is None:
            index = {}
            for net in sources:
                index.setdefault(patched_values[net] & care, net)
            by_care[care] = index
        return index.get(required & care)

    # Two-input cells that may join two nets of the patched netlist where no single net takes the asked values
    joins = []
    for master, pins in (("sg13g2_and2_1", "A B"), ("sg13g2_or2_1", "A B"), ("sg13g2_nand2_1", "A B"),
                         ("sg13g2_nor2_1", "A B"), ("sg13g2_xor2_1", "A B"), ("sg13g2_xnor2_1", "A B"),
                         ("sg13g2_nand2b_1", "A_N B"), ("sg13g2_nor2b_1", "A B_N")):
        (output, function), = functions[master].items()
        first, second = pins.split()
        joins.append((master, output, first, second, function))
        joins.append((master, output, second, first, function))

    # Values of each pool of patched nets as a matrix of words, to test many nets at once
    words = (mask.bit_length() + 63) // 64

    def as_words(value):
        return numpy.frombuffer(value.to_bytes(words * 8, "little"), dtype=numpy.uint64)

    matrix = numpy.array([as_words(patched_values[net]) for net in sources])

    def pair(evaluate, required, care):
        """Two nets of a pool whose values, given to evaluate, take the asked values on care."""
        pool = sources
        values = matrix
        required_words = as_words(required)
        care_words = as_words(care)
        low = evaluate(values, numpy.zeros(words, dtype=numpy.uint64))
        high = evaluate(values, numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64))
        second_care = care_words & (low ^ high)
        refused = ((low ^ required_words) & care_words & ~second_care).any(axis=1) | ~second_care.any(axis=1)
        second_required = ~(high ^ required_words) & second_care
        for first in numpy.flatnonzero(~refused):
            wanted = second_required[first]
            cared = second_care[first]
            head = numpy.flatnonzero(cared)[:16]
            near = numpy.flatnonzero(~((values[:, head] ^ wanted[head]) & cared[head]).any(axis=1))
            for second in near:
                if not ((values[second] ^ wanted) & cared).any():
                    return pool[first], pool[second]
        return None

    def join(required, care):
        for master, output, first, second, function in joins:
            found = pair(lambda a, b: function({first: a, second: b}), required, care)
            if found:
                value = function({first: patched_values[found[0]], second: patched_values[found[1]]}) & mask
                return master, output, {first: found[0], second: found[1]}, value
        return None

    # Base nets that read no register of the loop, where a join may stand
    open_nets = {}

    def reads_open(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in open_nets:
                stack.pop()
                continue
            driver = base.driver.get(current)
            if driver is None:
                open_nets[current] = True
            elif base.sequential(driver[0]):
                open_nets[current] = register_key(driver[0]) not in loop_registers
            else:
                master, pins = base.cells[driver[0]]
                inputs = [n for p, n in pins.items() if not is_output(master, p)]
                waiting = [n for n in inputs if n not in open_nets]
                if waiting:
                    stack.extend(waiting)
                    continue
                open_nets[current] = all(open_nets[n] for n in inputs)
            stack.pop()
        return open_nets[net]

    new_values = {}
    kept = {}
    moves = []

    def current(net):
        return new_values.get(net, base_values[net])

    def functional_loads(net):
        return {load for load in base.loads[net] if base.cells[load[0]][0] in functions or base.sequential(load[0])}

    def solve(askers, net, required, care, depth):
        """Actions that give net the required values on care for the input pins in askers, or None."""
        if (current(net) ^ required) & care == 0:
            return []
        driver = base.driver.get(net)
        keepable = depth < depth_limit and driver is not None and net not in new_values \
            and functional_loads(net) == set(askers) and not base.sequential(driver[0])
        if keepable:
            name, pin = driver
            master, pins = base.cells[name]
            keepable = sum(1 for p in pins if is_output(master, p)) == 1
        if keepable:
            inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
            values = {p: current(n) for p, n in inputs.items()}
            function = functions[master][pin]
            for input_pin in sorted(inputs):
                low = function({**values, input_pin: 0}) & mask
                high = function({**values, input_pin: mask}) & mask
                input_care = care & (low ^ high)
                if (low ^ required) & care & ~input_care:
                    continue
                input_required = ~(high ^ required) & input_care
                deeper = solve([(name, input_pin)], inputs[input_pin], input_required, input_care, depth + 1)
                if deeper:
                    return [("keep", net, name, input_pin)] + deeper
        source = lookup(required, care)
        if source is not None:
            return [("move", askers, source)]

        # Move two inputs of the driving cell together, where the start values enter it on both
        if keepable:
            for first_pin, second_pin in itertools.combinations(sorted(inputs), 2):
                words_by_pin = {p: as_words(v) for p, v in values.items()}
                found = pair(lambda a, b: function({**words_by_pin, first_pin: a, second_pin: b}), required, care)
                if found:
                    return [("pair", net, name, {first_pin: found[0], second_pin: found[1]})]

        # Join two nets in a new cell
        if reads_open(net):
            joined = join(required, care)
            if joined is not None:
                return [("join", askers, joined)]
        return None

    for net in sorted(targets):
        actions = solve(endpoint_pins[net], net, patched_values[targets[net]], mask, 0)
        if actions is None:
            actions = [("move", endpoint_pins[net], targets[net])]
            print(f"eco_cone: no cut with new logic off the loop for {endpoint_pins[net][0][0]}, so its data input is cut")
        if actions is None:
            raise SystemExit(f"eco_cone: no cut found for {net}")
        overrides = {}
        for action in reversed(actions):
            if action[0] in ("move", "join"):
                for asker in action[1]:
                    moves.append((asker, action[2]))
                    overrides[asker] = patched_values[action[2]] if action[0] == "move" else action[2][3]
                continue
            if action[0] == "pair":
                _, changed_net, name, sources_by_pin = action
                for input_pin, source in sources_by_pin.items():
                    moves.append(((name, input_pin), source))
                    overrides[(name, input_pin)] = patched_values[source]
                input_pin = "+".join(sorted(sources_by_pin))
            else:
                _, changed_net, name, input_pin = action
            master, pins = base.cells[name]
            output_pin = base.driver[changed_net][1]
            values = {p: overrides.get((name, p), current(n)) for p, n in pins.items() if not is_output(master, p)}
            new_values[changed_net] = functions[master][output_pin](values) & mask
            for load in base.loads[changed_net]:
                overrides[load] = new_values[changed_net]
            kept[name] = input_pin
    return kept, moves, set(new_values)


def check_patch(base, new_cells, moves, functions, leaves, width, patched, patched_values):
    """Simulate the base netlist with the patch applied and compare every endpoint with the patched netlist."""
    result = Netlist.__new__(Netlist)
    result.ports = base.ports
    result.cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}

    def net_of(reference):
        if "net" in reference:
            return reference["net"]
        name, pin = reference["driver"]
        return pin if name == "port" else base.cells[name][1][pin]

    for (name, pin), reference in moves:
        result.cells[name][1][pin] = net_of(reference)
    for entry in new_cells.values():
        result.cells[entry["name"]] = (entry["master"], {pin: net_of(ref) for pin, ref in entry["pins"].items() if "open" not in ref})
    result.driver = {}
    result.loads = defaultdict(list)
    for name, (master, pins) in result.cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                result.driver[net] = (name, pin)
            else:
                result.loads[net].append((name, pin))
    values = result.simulate(functions, leaves, width)
    points = result.endpoints()
    patched_points = patched.endpoints()
    base_points = base.endpoints()
    base_values = base.simulate(functions, leaves, width)
    wrong = []
    unchanged = []
    for point, net in patched_points.items():
        if point in points and values[points[point]] != patched_values[net]:
            (unchanged if values[points[point]] == base_values[base_points[point]] else wrong).append(point)
    missing = [point for point in patched_points if point not in points]
    return wrong, missing, unchanged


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
    parser.add_argument("--cut", choices=["function", "data-input"], default="function",
                        help="cut where the function first differs, or at each changed register's data input")
    parser.add_argument("--cut-depth", type=int, default=6, help="base cells that the cut may keep before a data input")
    args = parser.parse_args()

    # Read both netlists and the layout. The base netlist is the routed layout's own, and not the one that the
    # layout was built from, because its repairs rebuilt some logic under the old cell names.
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
        ones = value.bit_count()
        return width // 200 < ones < width - width // 200

    # A net is reused only where its cone in the layout is at most --depth-slack cells deeper than the new one, so
    # that a shallow new function is not taken from a deep old chain that had slack to spare in the old logic. With
    # no bound the new start values came from the old bit-length chain and missed setup by 2.3 ns; with a bound of
    # 1 the ECO rebuilt more of the sized old logic and missed by 0.48 ns, with 4 by 0.20 ns and with 8 by 0.18 ns.
    base_depth = base.depths()
    patched_depth = patched.depths()

    # Find where each changed data input's cone must be cut: keep every base cell that can take the new function
    # through one moved input, and repeat with a net cut where it stands if its new function reaches a cell that
    # is not kept
    targets = {}
    endpoint_pins = defaultdict(list)
    for point in changed:
        if point[0] == "port":
            raise SystemExit("eco_cone: a changed output port needs its buffer reconnected, which this script does not do")
        net = base_points[point]
        if net in targets and targets[net] != patched_points[point]:
            raise SystemExit(f"eco_cone: {net} feeds registers whose new functions differ")
        targets[net] = patched_points[point]
        endpoint_pins[net].append((layout_state[point[0]], point[1]))
    patched_cone = set()
    stack = [patched_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in patched_cone:
            continue
        patched_cone.add(net)
        if net in patched.driver and not patched.sequential(patched.driver[net][0]):
            master, pins = patched.cells[patched.driver[net][0]]
            stack.extend(n for p, n in pins.items() if not is_output(master, p) and not re.match(r"\d+'b", n))
    # Registers on a loop through the changed data inputs (the micro-rotation step) stay with the base cells that
    # compute them: the new logic may read only the other registers, so that it lies on no path of the loop
    def support(net, found, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = patched.driver.get(current)
            if driver is None:
                continue
            if patched.sequential(driver[0]):
                found.add(register_key(driver[0]))
                continue
            master, pins = patched.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if not is_output(master, p))
        return found
    changed_keys = {point[0] for point in changed}
    reads = {point[0]: support(patched_points[point], set(), set()) & changed_keys for point in changed}
    reaches = {key: set(value) for key, value in reads.items()}
    for _ in range(len(reaches)):
        for key in reaches:
            for other in list(reaches[key]):
                reaches[key] |= reaches.get(other, set())
    loop_registers = {key for key in reaches if key in reaches[key]}
    print(f"eco_cone: {len(loop_registers)} of the changed registers lie on a loop through the changed inputs")
    reads_loop = {net: bool(support(net, set(), set()) & loop_registers) for net in patched_cone}
    ordered = sorted(patched_cone, key=lambda n: (patched_depth.get(n, 0), n))
    sources = [net for net in ordered if not reads_loop[net]]

    # Cut where the function first differs
    mask = (1 << width) - 1
    depth_limit = 0 if args.cut == "data-input" else args.cut_depth
    kept_cells, moves, changed_nets = find_cut(base, patched_values, functions, mask, base_values, targets, endpoint_pins,
                                               sources, loop_registers, depth_limit)
    print(f"eco_cone: {len(kept_cells)} base cells kept with a changed input, {len(moves)} inputs moved to new logic")

    reusable = {}
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        if not telling(base_values[net]) or net in changed_nets:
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
    joined = {}
    for (name, pin), net in moves:
        if isinstance(net, tuple):
            master, output, inputs, _ = net
            key = (master, tuple(sorted(inputs.items())))
            if key not in joined:
                joined[key] = f"{args.prefix}net_join_{len(joined)}"
                cell = f"{args.prefix}join_{len(joined) - 1}"
                new_cells[cell] = {"name": cell, "master": master, "pins": {output: {"net": joined[key]}}}
                new_cells[cell]["pins"].update({input_pin: reference(source) for input_pin, source in sorted(inputs.items())})
            endpoints.append({"endpoint": [name, pin], "source": {"net": joined[key]}})
            continue
        endpoints.append({"endpoint": [name, pin], "source": reference(net)})

    # Outputs of copied cells that drive nothing in the cone stay open
    for name, entry in new_cells.items():
        if name not in patched.cells:
            continue
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if is_output(master, pin) and entry["pins"][pin] is None:
                entry["pins"][pin] = {"net": new_nets[net]} if net in new_nets else {"open": True}

    # Check the patched layout's netlist against the patched netlist on the same patterns. Equal values on the
    # patterns do not prove equal functions, so the patched layout's netlist is proved equal to the patched RTL
    # afterwards.
    print("eco_cone: simulating the base netlist with the patch")
    wrong, missing, unchanged = check_patch(base, new_cells, [((e["endpoint"][0], e["endpoint"][1]), e["source"]) for e in endpoints],
                                 functions, leaves, width, patched, patched_values)
    if missing:
        raise SystemExit(f"eco_cone: endpoints {missing[:5]} of the patched netlist are not in the layout")
    if wrong:
        raise SystemExit(f"eco_cone: the patched layout differs from the patched netlist at {len(wrong)} endpoints, such as {wrong[:5]}")
    print(f"eco_cone: every endpoint that the patch changes takes the patched netlist's values on every pattern; "
          f"{len(unchanged)} others differ as before the patch, such as {sorted(unchanged)[:2]}")
    if any(point[0] != "port" or not point[1].startswith("scan_out") for point in unchanged):
        raise SystemExit("eco_cone: endpoints other than the scan outputs differ from the patched netlist")

    # Write the patch
    def tcl_ref(ref):
        if "net" in ref:
            return "{net " + ref["net"] + "}"
        return "{driver {" + " ".join("{" + part + "}" for part in ref["driver"]) + "}}"

    with open(args.tcl, "w") as handle:
        handle.write("# Functional patch written by scripts/eco_cone.py; do not edit\n")
        for net in list(new_nets.values()) + list(joined.values()):
            handle.write(f"eco_net {net}\n")
        for entry in new_cells.values():
            handle.write(f"eco_cell {entry['name']} {entry['master']}\n")
            for pin, ref in entry["pins"].items():
                if "open" not in ref:
                    handle.write(f"eco_connect {entry['name']} {pin} {tcl_ref(ref)}\n")
        for item in endpoints:
            endpoint = " ".join("{" + part + "}" for part in item["endpoint"])
            handle.write(f"eco_endpoint {{{endpoint}}} {tcl_ref(item['source'])}\n")

    # Write the summary
    registers = sorted({point[0] for point in changed if point[0] != "port"})
    summary = {
        "changed_endpoints": [" ".join(point) for point in changed],
        "kept_endpoints": [" ".join(point) for point in kept],
        "changed_registers": registers,
        "cut": args.cut,
        "kept_cells": len(kept_cells),
        "moved_inputs": [" ".join(item["endpoint"]) for item in endpoints],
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
    print(f"eco_cone: {len(kept_cells)} base cells kept with a moved input, {len(endpoints)} inputs moved")
    print(f"eco_cone: cone of {len(new_cells)} cells and {len(new_nets)} nets, {len(reused)} nets of the layout reused")
    print(f"eco_cone: wrote {args.tcl}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Registers that a patch changes"""
import hashlib
import json
import sys

sys.setrecursionlimit(100000)

STATE_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}


def load(path):
    module = json.load(open(path))["modules"]["bbrx"]
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$") or net.get("hide_name")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (cell_name, port, index)
    inputs = set()
    for port in module["ports"].values():
        if port["direction"] == "input":
            inputs.update(port["bits"])
    return module, {bit: label for bit, (hidden, label) in names.items()}, drivers, inputs


class Cones:
    def __init__(self, path):
        self.module, self.names, self.drivers, self.inputs = load(path)
        self.memo = {}

    def is_state(self, cell):
        kind = cell["type"]
        return kind in STATE_TYPES or not kind.startswith("$")

    # Sign a bit by its cone (cell type, parameters and input signatures), down to registers, memories, clock gates,
    # ports and constants
    def signature(self, bit):
        if isinstance(bit, str):
            return f"const {bit}"
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            text = f"port {self.names[bit]}"
        elif bit not in self.drivers:
            text = f"undriven {self.names.get(bit)}"
        else:
            cell_name, port, index = self.drivers[bit]
            cell = self.module["cells"][cell_name]
            if self.is_state(cell):
                text = f"state {self.names[bit]}"
            else:
                parameters = sorted(cell.get("parameters", {}).items())
                operands = []
                for name, direction in sorted(cell["port_directions"].items()):
                    if direction == "input":
                        operands.append(name + "=" + ",".join(self.signature(b) for b in cell["connections"][name]))
                text = f"{cell['type']} {parameters} {port}[{index}] {' '.join(operands)}"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = digest
        return digest

    def registers(self):
        """Signature of every state bit's inputs, keyed by the name of its output bit."""
        result = {}
        for cell in self.module["cells"].values():
            if not self.is_state(cell):
                continue
            controls = []
            outputs = []
            for port, direction in sorted(cell["port_directions"].items()):
                bits = cell["connections"][port]
                if direction == "output":
                    outputs.extend(bits)
                elif len(bits) == 1 or cell["type"] in STATE_TYPES and port in ("CLK", "EN", "ARST", "ALOAD", "SRST", "CE"):
                    controls.append(port + "=" + ",".join(self.signature(b) for b in bits))
            if not cell["type"].startswith("$"):
                # A memory or clock gate changes as a whole when any input does
                controls = [port + "=" + ",".join(self.signature(b) for b in cell["connections"][port])
                            for port, direction in sorted(cell["port_directions"].items()) if direction == "input"]
            for index, bit in enumerate(outputs):
                data = []
                for port, direction in sorted(cell["port_directions"].items()):
                    bits = cell["connections"][port]
                    if direction == "input" and len(bits) == len(outputs) and len(bits) > 1 or port in ("D", "AD"):
                        if index < len(bits):
                            data.append(port + "=" + self.signature(bits[index]))
                key = self.names.get(bit, f"bit {bit}")
                result[key] = hashlib.sha1((" ".join(controls + data)).encode()).hexdigest()
        for name, port in self.module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    result[f"port {label}"] = self.signature(bit)
        return result


def main():
    base_path, patched_path, out_path = sys.argv[1:4]
    base = Cones(base_path).registers()
    patched = Cones(patched_path).registers()
    if set(base) != set(patched):
        added = sorted(set(patched) - set(base))
        removed = sorted(set(base) - set(patched))
        sys.exit(f"eco_changed: the patch adds state {added[:10]} or removes {removed[:10]}")

    # Mark a register changed where the signature of its data, enable or reset input differs. The word-level netlists
    # keep the RTL's structure, so only registers whose expressions the patch touches can differ.
    changed = sorted(key for key in base if base[key] != patched[key])
    with open(out_path, "w") as handle:
        for key in changed:
            handle.write(key + "\n")
    print(f"eco_changed: {len(changed)} of {len(base)} state bits have changed inputs")
    for key in changed:
        print(f"eco_changed:   {key}")
    if not changed:
        sys.exit("eco_changed: the patch changes no register")


if __name__ == "__main__":
    main()

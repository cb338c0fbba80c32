#!/usr/bin/env python3
"""Functional patch of a netlist change, for the layout ECO.

Compares two synthesized netlists of the same design, module by module. An endpoint (an input
pin of a register, clock gate, macro or unit instance, or a module output) has changed when the
logic cone that drives it differs in structure. The cones of the changed endpoints are written out
with their leaves named as the layout names them, for flow/eco_rtl.tcl to copy into the database.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
CLOCK_PINS = {"CLK", "clk"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}():;,.=]")
    return pattern.findall(text)


def parse(path):
    stream = tokens(open(path).read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        # a list of bits, most significant first
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                separator = take()
                if separator == "}":
                    return bits
        if re.match(r"\d+'b", token):
            width, value = token.split("'b")
            value = value.replace("_", "").rjust(int(width), value[0] if value[0] in "xz" else "0")
            return ["1'b" + bit for bit in value[-int(width):]]
        if re.match(r"\d+'", token):
            raise SystemExit(f"{path}: constant {token} not in binary")
        name = name_of(token)
        if position < len(stream) and peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take()
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            if high is None:
                return [name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        token = take()
        if token != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                high = low = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                name = name_of(take())
                take()
                module.widths[name] = (high, low)
                if token != "wire":
                    module.ports[name] = token
                continue
            if token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                if len(left) != len(right):
                    raise SystemExit(f"{path}: assign width differs in {module.name}")
                module.assigns.extend(zip(left, right))
                continue
            cell_type = name_of(token)
            cell_name = name_of(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise SystemExit(f"{path}: unexpected {token} in {cell_name}")
                pin = take()
                take()
                if peek() == ")":
                    bits = []
                else:
                    bits = expression(module)
                take()
                pins[pin] = bits
            take()
            module.cells[cell_name] = (cell_type, pins)
    return modules


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.instances = {}
        for module in modules.values():
            for cell_name, (cell_type, pins) in module.cells.items():
                if cell_type in modules:
                    self.instances[cell_type] = (module.name, cell_name)
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}
        self.hashes = {name: {} for name in modules}

    def is_boundary(self, cell_type):
        return bool(BOUNDARY.match(cell_type)) or cell_type in self.modules

    def output_pins(self, cell_type, pins):
        if cell_type in self.modules:
            ports = self.modules[cell_type].ports
            return [pin for pin in pins if ports.get(pin) == "output"]
        return [pin for pin in pins if pin in OUTPUT_PINS]

    def driver_map(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                high, low = module.widths[port]
                if high is None:
                    drivers[port] = ("port", port)
                else:
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        drivers[f"{port}[{index}]"] = ("port", f"{port}[{index}]")
        for cell_name, (cell_type, pins) in module.cells.items():
            for pin in self.output_pins(cell_type, pins):
                for offset, bit in enumerate(reversed(pins[pin])):
                    if bit in drivers:
                        raise SystemExit(f"{module.name}: {bit} has two drivers")
                    drivers[bit] = ("cell", cell_name, pin, offset)
        aliases = dict(module.assigns)
        for bit in aliases:
            if bit in drivers:
                raise SystemExit(f"{module.name}: {bit} is driven and assigned")
        for bit in list(aliases):
            source = aliases[bit]
            seen = set()
            while source in aliases:
                if source in seen:
                    raise SystemExit(f"{module.name}: assign loop at {bit}")
                seen.add(source)
                source = aliases[source]
            if source.startswith("1'b"):
                drivers[bit] = ("const", source)
            elif source in drivers:
                drivers[bit] = drivers[source]
            else:
                drivers[bit] = ("undriven", source)
        return drivers

    def driver(self, module, bit):
        if bit.startswith("1'b"):
            return ("const", bit)
        return self.drivers[module].get(bit, ("undriven", bit))

    def cone_hash(self, module, bit):
        memo = self.hashes[module]
        key = bit
        if key in memo:
            return memo[key]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver(module, current)
            if source[0] != "cell":
                memo[current] = digest(source)
                stack.pop()
                continue
            cell_type, pins = self.modules[module].cells[source[1]]
            if self.is_boundary(cell_type):
                memo[current] = digest(("leaf", register_name(source[1]), source[2], source[3]))
                stack.pop()
                continue
            inputs = [(pin, bits) for pin, bits in sorted(pins.items())
                      if pin not in self.output_pins(cell_type, pins)]
            pending = [input_bit for _, bits in inputs for input_bit in bits if input_bit not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = digest(("gate", cell_type, source[2],
                                    [(pin, [memo[b] for b in bits]) for pin, bits in inputs]))
            stack.pop()
        return memo[key]

    def endpoints(self, module):
        found = {}
        current = self.modules[module]
        for cell_name, (cell_type, pins) in current.cells.items():
            if not self.is_boundary(cell_type):
                continue
            outputs = self.output_pins(cell_type, pins)
            for pin, bits in pins.items():
                if pin in outputs or pin in CLOCK_PINS:
                    continue
                for offset, bit in enumerate(reversed(bits)):
                    found[(register_name(cell_name), pin, offset)] = (cell_name, bit)
        for port, direction in current.ports.items():
            if direction != "output":
                continue
            high, low = current.widths[port]
            names = [port] if high is None else [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            for offset, bit in enumerate(names):
                found[("port", port, offset)] = (None, bit)
        return found

    def prefix(self, module):
        if module == self.top:
            return ""
        parent, instance = self.instances[module]
        return self.prefix(parent) + instance + "/"

    def resolve(self, module, bit):
        # the layout's name for what drives a bit: an instance pin or a top-level port
        source = self.driver(module, bit)
        if source[0] == "const":
            return {"const": source[1][-1]}
        if source[0] == "port":
            if module == self.top:
                return {"port": source[1]}
            parent, instance = self.instances[module]
            port, index = split_bit(source[1])
            bits = list(reversed(self.modules[parent].cells[instance][1][port]))
            return self.resolve(parent, bits[index])
        if source[0] == "cell":
            cell_type, pins = self.modules[module].cells[source[1]]
            if cell_type in self.modules:
                inner = self.modules[cell_type]
                high, low = inner.widths[source[2]]
                inner_bit = source[2] if high is None else f"{source[2]}[{min(high, low) + source[3]}]"
                return self.resolve(cell_type, inner_bit)
            bus = pins[source[2]]
            return {"inst": layout_name(self.prefix(module) + source[1]), "pin": source[2],
                    "bit": source[3] if len(bus) > 1 else None}
        raise SystemExit(f"{module}: {bit} has no driver")


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def verilog_expression(function, pins):
    def pin_name(match):
        name = match.group(0)
        if name not in pins:
            raise SystemExit(f"function {function} names {name}, which the cell instance lacks")
        return pins[name]
    text = re.sub(r"[A-Za-z_]\w*", pin_name, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cone_module(design, module, name, targets, functions, leaves):
    # a combinational module of the cones of targets, with registers and ports cut to inputs
    lines = []
    wires = {}
    outputs = []
    side = {"gold": "a", "gate": "b"}[name]

    def wire(bit):
        if bit in wires:
            return wires[bit]
        source = design.driver(module, bit)
        if source[0] == "const":
            wires[bit] = "1'b" + source[1][-1]
            return wires[bit]
        if source[0] == "cell":
            cell_type, pins = design.modules[module].cells[source[1]]
            if not design.is_boundary(cell_type):
                return None
            key = f"leaf_{register_name(source[1])}_{source[2]}_{source[3]}"
        else:
            key = f"leaf_{source[1]}"
        identifier = "l" + hashlib.sha1(key.encode()).hexdigest()[:16]
        leaves[identifier] = key
        wires[bit] = identifier
        return identifier

    stack = list(targets.values())
    order = []
    visited = set()
    while stack:
        bit = stack.pop()
        if bit in visited:
            continue
        visited.add(bit)
        if wire(bit) is not None:
            continue
        source = design.driver(module, bit)
        cell_type, pins = design.modules[module].cells[source[1]]
        order.append((bit, source, cell_type, pins))
        for pin, bits in pins.items():
            if pin not in design.output_pins(cell_type, pins):
                stack.extend(bits)

    for bit, (_, cell_name, pin, _), cell_type, pins in order:
        identifier = side + hashlib.sha1(f"{cell_name}/{pin}".encode()).hexdigest()[:16]
        wires[bit] = identifier
    for bit, (_, cell_name, pin, _), cell_type, pins in order:
        if cell_type not in functions or pin not in functions[cell_type]:
            raise SystemExit(f"no Liberty function for {cell_type} pin {pin}")
        inputs = {input_pin: wires[bits[0]] for input_pin, bits in pins.items()
                  if input_pin not in design.output_pins(cell_type, pins)}
        lines.append(f"  assign {wires[bit]} = {verilog_expression(functions[cell_type][pin], inputs)};")
    for index, (key, bit) in enumerate(sorted(targets.items(), key=lambda item: str(item[0]))):
        outputs.append(f"  assign o{index} = {wires[bit]};")
    declarations = [f"  wire {identifier};" for bit, identifier in wires.items()
                    if identifier.startswith(side)]
    return name, declarations, lines, outputs


def prove_equal(old, new, module, keys, old_ends, new_ends, functions, timeout):
    # endpoints whose old and new cones are proved equal; an undecided one counts as changed
    leaves = {}
    old_targets = {key: old_ends[key][1] for key in keys}
    new_targets = {key: new_ends[key][1] for key in keys}
    modules = [cone_module(old, module, "gold", old_targets, functions, leaves),
               cone_module(new, module, "gate", new_targets, functions, leaves)]
    text = []
    ports = sorted(leaves) + [f"o{index}" for index in range(len(keys))]
    for name, declarations, lines, outputs in modules:
        text.append(f"module {name}({', '.join(ports)});")
        text.extend(f"  input {leaf};" for leaf in sorted(leaves))
        text.extend(f"  output o{index};" for index in range(len(keys)))
        text.extend(declarations)
        text.extend(lines)
        text.extend(outputs)
        text.append("endmodule")
    with tempfile.TemporaryDirectory(dir=os.environ.get("ECO_KEEP")) as folder:
        source = os.path.join(folder, "cones.v")
        open(source, "w").write("\n".join(text) + "\n")
        script = [f"read_verilog {source}", "proc", "opt_clean",
                  "equiv_make gold gate equiv", "hierarchy -top equiv",
                  "equiv_simple", "equiv_status"]
        log_path = os.path.join(folder, "equiv.log")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script), "-l", log_path],
                                capture_output=True, text=True)
        log = open(log_path).read() if os.path.exists(log_path) else ""
        if result.returncode != 0 or "Found " not in log:
            raise SystemExit(f"{module}: cone proof did not run\n{result.stderr[-2000:]}")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?\\?o(\d+)_gold", log))
    counted = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if counted and int(counted.group(2)) != len(unproven):
        raise SystemExit(f"{module}: {counted.group(2)} unproven cones, {len(unproven)} read from the log")
    if not counted and "Equivalence successfully proven" not in log:
        raise SystemExit(f"{module}: no verdict in the equivalence log")
    proved = {key for index, key in enumerate(keys) if index not in unproven}
    return proved


def cone_cells(design, module, bits):
    # the gates in the fan-in of bits, up to registers, macros, units and ports
    found = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = design.driver(module, bit)
        if source[0] != "cell":
            continue
        cell_type, pins = design.modules[module].cells[source[1]]
        if design.is_boundary(cell_type) or source[1] in found:
            continue
        found.add(source[1])
        for pin, pin_bits in pins.items():
            if pin not in design.output_pins(cell_type, pins):
                stack.extend(pin_bits)
    return found


def layout_name(name):
    # the database keeps the brackets of escaped Verilog names escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def split_bit(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, 0


def digest(item):
    return hashlib.sha1(json.dumps(item).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="jorhat_fre")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the gates' functions")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each endpoint's proof")
    arguments = parser.parse_args()

    old = Design(parse(arguments.old), arguments.top)
    new = Design(parse(arguments.new), arguments.top)
    if set(old.modules) != set(new.modules):
        raise SystemExit(f"modules differ: {sorted(set(old.modules) ^ set(new.modules))}")

    functions = liberty_functions(sorted(path for pattern in arguments.liberty for path in glob.glob(pattern)))
    patch = {"endpoints": [], "cells": [], "modules": {}, "proved": {}}
    cell_names = {}
    nets = {}

    def net_of(module, bit):
        # an internal net of the new cone, or the layout's driver of a leaf
        source = new.driver(module, bit)
        if source[0] == "cell":
            cell_type, _ = new.modules[module].cells[source[1]]
            if not new.is_boundary(cell_type):
                key = (module, source[1], source[2], source[3])
                if key not in nets:
                    nets[key] = f"n{len(nets)}"
                    add_cell(module, source[1])
                return {"net": nets[key]}
        return new.resolve(module, bit)

    def add_cell(module, cell_name):
        key = (module, cell_name)
        if key in cell_names:
            return
        cell_names[key] = layout_name(f"{new.prefix(module)}eco_{cell_name}")
        cell_type, pins = new.modules[module].cells[cell_name]
        entry = {"name": cell_names[key], "master": cell_type, "pins": {}}
        patch["cells"].append(entry)
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise SystemExit(f"{module}: gate {cell_name} has a bus pin {pin}")
            if pin in new.output_pins(cell_type, pins):
                out_key = (module, cell_name, pin, 0)
                if out_key not in nets:
                    nets[out_key] = f"n{len(nets)}"
                entry["pins"][pin] = {"net": nets[out_key], "output": True}
            else:
                entry["pins"][pin] = net_of(module, bits[0])

    for module in sorted(new.modules):
        old_ends = old.endpoints(module)
        new_ends = new.endpoints(module)
        if set(old_ends) != set(new_ends):
            difference = sorted(set(old_ends) ^ set(new_ends), key=str)[:10]
            raise SystemExit(f"{module}: endpoints differ, first {difference}")
        differing = [key for key in sorted(new_ends, key=str)
                     if old.cone_hash(module, old_ends[key][1]) != new.cone_hash(module, new_ends[key][1])]
        if not differing:
            continue

        # cones that synthesis only restructured keep their layout
        proved = prove_equal(old, new, module, differing, old_ends, new_ends, functions, arguments.timeout)
        patch["proved"][module] = len(proved)
        print(f"  {module}: {len(differing)} cones differ in structure, {len(proved)} proved equal")
        changed = [(key, old_ends[key][0], new_ends[key][1]) for key in differing if key not in proved]
        if not changed:
            continue
        patch["modules"][module] = len(changed)
        changed_keys = {key for key, _, _ in changed}
        kept = cone_cells(old, module, [bit for key, (_, bit) in old_ends.items() if key not in changed_keys])
        dead = cone_cells(old, module, [old_ends[key][1] for key in changed_keys]) - kept
        patch["dead_cells"] = patch.get("dead_cells", 0) + len(dead)
        for key, old_cell, new_bit in changed:
            if old_cell is None:
                raise SystemExit(f"{module}: output {key[1]} changed, which the layout ECO does not handle")
            _, pins = old.modules[module].cells[old_cell]
            bus = pins[key[1]]
            patch["endpoints"].append({
                "inst": layout_name(old.prefix(module) + old_cell),
                "pin": key[1],
                "bit": key[2] if len(bus) > 1 else None,
                "source": net_of(module, new_bit),
            })

    # leaves are named as the start netlist names them, since synthesis may rename a register's kind
    start_names = {}
    for module_name, module in old.modules.items():
        for cell_name in module.cells:
            full = layout_name(old.prefix(module_name) + cell_name)
            start_names[full] = full
            start_names.setdefault(layout_name(old.prefix(module_name) + register_name(cell_name)), full)
    connections = [endpoint["source"] for endpoint in patch["endpoints"]]
    connections += [connection for entry in patch["cells"] for connection in entry["pins"].values()]
    for connection in connections:
        if "inst" in connection:
            base = re.sub(r"\$_\w+_$", "", connection["inst"])
            name = start_names.get(connection["inst"]) or start_names.get(base)
            if name is None:
                raise SystemExit(f"leaf {connection['inst']} is not in the start netlist")
            connection["inst"] = name

    for entry in patch["cells"]:
        for pin, connection in entry["pins"].items():
            if "const" in connection:
                raise SystemExit(f"{entry['name']}: pin {pin} tied to a literal constant")
            if "bit" in connection and connection["bit"] is not None:
                raise SystemExit(f"{entry['name']}: pin {pin} reads a bus pin of {connection['inst']}")

    json.dump(patch, open(arguments.out, "w"), indent=1, sort_keys=True)
    masters = {}
    for entry in patch["cells"]:
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    leaves = {json.dumps(connection, sort_keys=True) for connection in connections if "net" not in connection}
    patch["leaves"] = len(leaves)
    print(f"eco cones: {len(patch['endpoints'])} endpoints changed in {len(patch['modules'])} modules, "
          f"{len(patch['cells'])} cells in their new cones, {len(leaves)} leaves, "
          f"{patch.get('dead_cells', 0)} synthesized cells only in their old cones")
    for module, count in sorted(patch["modules"].items()):
        print(f"  {module}: {count} endpoints")
    for endpoint in patch["endpoints"]:
        print(f"  endpoint {endpoint['inst']}/{endpoint['pin']}")


if __name__ == "__main__":
    sys.exit(main())

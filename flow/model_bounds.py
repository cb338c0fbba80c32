#!/usr/bin/env python3
"""Writes the late and early timing models of a corner from the model of write_timing_model and
the block's flat port timing, so that neither model is optimistic against the flat netlist."""

import argparse
import math
import re
import sys

# Every figure is moved this far past the flat one, so that neither the rounding of the written
# values (1e-5 ps) nor the timer's single-precision seconds can place it on the optimistic side.
ROUNDING = 0.001

# clock insertion arcs, which both models keep as written
UNSHIFTED = ("min_clock_tree_path", "max_clock_tree_path")

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")

EDGES = ("rise", "fall")


class ModelError(Exception):
    pass


def figure(text):
    if text == "-":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{text} is not a finite figure")
    return value


def read_bounds(path):
    outputs = {}
    checks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if fields[0] == "output":
                if len(fields) != 7:
                    raise ModelError(f"{where}: output, port, early rise and fall, late rise and fall and load expected")
                port = fields[1]
                if port in outputs:
                    raise ModelError(f"{where}: output {port} given twice")
                values = [figure(value) for value in fields[2:]]
                if None in values:
                    raise ModelError(f"{where}: output {port} has no arrival or load")
                early_rise, early_fall, late_rise, late_fall, load = values
                outputs[port] = {"early": {"rise": early_rise, "fall": early_fall},
                                 "late": {"rise": late_rise, "fall": late_fall}, "load": load}
            elif fields[0] == "check":
                if len(fields) != 6 or fields[2] not in CHECKS:
                    raise ModelError(f"{where}: check, port, check type, clock, rise and fall expected")
                key = tuple(fields[1:4])
                if key in checks:
                    raise ModelError(f"{where}: {' '.join(key)} given twice")
                values = {edge: figure(value) for edge, value in zip(EDGES, fields[4:])}
                if values["rise"] is None and values["fall"] is None:
                    raise ModelError(f"{where}: {' '.join(key)} has neither edge")
                checks[key] = values
            else:
                raise ModelError(f"{where}: unknown kind {fields[0]}")
    if not outputs:
        raise ModelError(f"{path} has no output")
    if not checks:
        raise ModelError(f"{path} has no input check")
    return outputs, checks


def table_value(index, values, load):
    """linear in load between points and past the ends, as the timer reads a one-axis table"""
    if len(index) == 1:
        return values[0]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    fraction = (load - index[i]) / (index[i + 1] - index[i])
    return values[i] + fraction * (values[i + 1] - values[i])


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def read_table(lines, i, pin, group):
    """the index and values lines of the group opened at line i, and the line of its closing brace"""
    body = []
    i += 1
    while not re.match(r"^\s*\}$", lines[i]):
        body.append(lines[i])
        i += 1
    index_line = [entry for entry in body if "index_1(" in entry]
    values_line = [entry for entry in body if "values(" in entry]
    if len(values_line) != 1 or len(body) != len(index_line) + 1 or len(index_line) > 1:
        raise ModelError(f"{pin} {group} is not a table of one axis")
    values = numbers(re.search(r"values\((.*)\);", values_line[0]).group(1))
    if index_line:
        index = numbers(re.search(r"index_1\((.*)\);", index_line[0]).group(1))
    else:
        index = [0.0]
    if len(index) != len(values):
        raise ModelError(f"{pin} {group} has {len(index)} loads and {len(values)} values")
    return index_line, values_line[0], index, values, i


def bound_model(lines, outputs, checks, library, side):
    """the model with its clocked output arcs at the flat arrivals of one side and its input
    checks at the flat requirements, and the shifts made"""
    out = []
    shifts = {"output": [], "setup": [], "hold": []}
    pin = None
    capacitance = None
    related = None
    kind = None
    outputs_seen = set()
    checks_seen = set()
    i = 0
    while i < len(lines):
        line = lines[i]

        # library name and comment
        match = re.match(r"^library \((\S+)\) \{$", line)
        if match:
            out.append(f"library ({library}) {{")
            i += 1
            continue
        if re.match(r"^\s*comment\s*:", line) and pin is None:
            text = f"{side} clocked output arcs and input checks bounded by flat timing, written by flow/model_bounds.py"
            out.append(re.sub(r":.*$", f': "{text}";', line))
            i += 1
            continue

        # pin, its capacitance and each timing group's kind
        match = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
            capacitance = None
            related = None
            kind = None
        match = re.match(r"^\s*capacitance : ([-\d.eE+]+);$", line)
        if match and pin is not None:
            capacitance = float(match.group(1))
        if re.match(r"^\s*timing\(\) \{$", line):
            related = None
            kind = None
        match = re.match(r'^\s*related_pin : "([^"]+)";$', line)
        if match:
            related = match.group(1)
        match = re.match(r"^\s*timing_type : (\w+);$", line)
        if match:
            kind = match.group(1)

        # input check: its scalar moves to the flat requirement
        match = re.match(r"^\s*(rise|fall)_constraint\((\w+)\) \{$", line)
        if match:
            edge, template = match.groups()
            key = (pin, kind, related)
            if kind not in CHECKS:
                raise ModelError(f"{pin} has a {kind} check from {related}, which the models do not cover")
            if template != "scalar":
                raise ModelError(f"{pin} {kind} {edge} from {related} is a table, not a scalar")
            if key not in checks or checks[key][edge] is None:
                raise ModelError(f"no flat {kind} {edge} requirement for {pin} from {related}")
            index_line, values_line, index, values, i = read_table(lines, i, pin, f"{kind} {edge}")
            required = checks[key][edge] + ROUNDING
            out.append(line)
            out.append(re.sub(r"values\(.*\);", f'values("{required:.5f}");', values_line))
            out.append(lines[i])
            shifts[kind.split("_")[0]].append((required - values[0], pin, edge, related))
            checks_seen.add(key + (edge,))
            i += 1
            continue

        # clocked output arc: its delay table moves to the flat arrival at the port load
        match = re.match(r"^\s*cell_(rise|fall)\(\w+\) \{$", line)
        if match and kind in UNSHIFTED:
            match = None
        elif match and kind not in ("rising_edge", "falling_edge"):
            raise ModelError(f"{pin} has a {kind or 'combinational'} delay arc, which the models do not cover")
        if match:
            edge = match.group(1)
            if pin not in outputs:
                raise ModelError(f"no flat arrival for {pin}, which has a clocked arc from {related}")
            if capacitance is None:
                raise ModelError(f"pin {pin} has no capacitance before its arcs")
            index_line, values_line, index, values, i = read_table(lines, i, pin, f"cell_{edge}")
            load = outputs[pin]["load"] + capacitance
            target = outputs[pin][side][edge] + (ROUNDING if side == "late" else -ROUNDING)
            shift = target - table_value(index, values, load)
            shifted = ",".join(f"{value + shift:.5f}" for value in values)
            out.append(line)
            out.extend(index_line)
            out.append(re.sub(r"values\(.*\);", f'values("{shifted}");', values_line))
            out.append(lines[i])
            shifts["output"].append((shift, pin, edge, related))
            outputs_seen.add(pin)
            i += 1
            continue

        out.append(line)
        i += 1

    unused = sorted(set(outputs) - outputs_seen)
    if unused:
        raise ModelError(f"no clocked arc for {len(unused)} outputs with arrivals, first {unused[0]}")
    wanted = {key + (edge,) for key, values in checks.items() for edge in EDGES if values[edge] is not None}
    unused = sorted(wanted - checks_seen)
    if unused:
        raise ModelError(f"no model check for {len(unused)} flat requirements, first {' '.join(unused[0])}")
    if not shifts["output"]:
        raise ModelError("the model has no clocked output arc")
    return out, shifts


def span(entries):
    if not entries:
        return "none"
    entries = sorted(entries)
    low, high = entries[0], entries[-1]
    return f"{low[0]:+.1f} ps ({low[1]} {low[2]}) to {high[0]:+.1f} ps ({high[1]} {high[2]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model written by write_timing_model")
    parser.add_argument("bounds", help="flat arrivals of every output bit and requirements of every input bit")
    parser.add_argument("--late", nargs=2, metavar=("LIBRARY", "FILE"), required=True,
                        help="library name and file of the late model")
    parser.add_argument("--early", nargs=2, metavar=("LIBRARY", "FILE"), required=True,
                        help="library name and file of the early model")
    args = parser.parse_args()

    models = []
    try:
        outputs, checks = read_bounds(args.bounds)
        with open(args.model) as source:
            lines = source.read().split("\n")
        for side, (library, path) in (("late", args.late), ("early", args.early)):
            out, shifts = bound_model(lines, outputs, checks, library, side)
            models.append((side, library, path, out, shifts))
    except (ModelError, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"model_bounds: {error}", file=sys.stderr)
        return 1

    for side, library, path, out, shifts in models:
        with open(path, "w") as target:
            target.write("\n".join(out))
        print(f"model_bounds: {library}: {len(shifts['output'])} clocked arcs of {len(outputs)} outputs "
              f"moved {span(shifts['output'])}")
        for check in ("setup", "hold"):
            print(f"model_bounds: {library}: {len(shifts[check])} {check} edges moved {span(shifts[check])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the early timing model of a corner from its late model and the flat early arrivals."""

import argparse
import math
import re
import sys

# The arcs are placed this far below the flat arrival, so that neither the rounding of the written
# values (1e-5 ps) nor the timer's single-precision seconds can place one after it.
ROUNDING = 0.001

# clock insertion arcs of the model, which the early model keeps
UNSHIFTED = ("min_clock_tree_path", "max_clock_tree_path")


class ModelError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise ModelError(f"{path} line {number}: port, rise, fall and load expected")
            port, rise, fall, load = fields
            if port in arrivals:
                raise ModelError(f"{path} line {number}: {port} given twice")
            entry = {"rise": float(rise), "fall": float(fall), "load": float(load)}
            if not all(math.isfinite(value) for value in entry.values()):
                raise ModelError(f"{path} line {number}: {port} has no finite arrival or load")
            arrivals[port] = entry
    if not arrivals:
        raise ModelError(f"{path} has no arrivals")
    return arrivals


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


def shift_model(lines, arrivals, library):
    out = []
    shifts = []
    pin = None
    capacitance = None
    related = None
    kind = None
    seen = set()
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
            out.append(re.sub(r":.*$", f': "early clock-to-output arcs, written by flow/early_model.py";', line))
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

        # a clocked output arc: its delay table moves to the flat early arrival at the port load
        match = re.match(r"^\s*cell_(rise|fall)\(\w+\) \{$", line)
        if match and kind in UNSHIFTED:
            match = None
        elif match and kind not in ("rising_edge", "falling_edge"):
            raise ModelError(f"{pin} has a {kind or 'combinational'} delay arc, which the early model does not cover")
        if match:
            edge = match.group(1)
            if pin not in arrivals:
                raise ModelError(f"no flat early arrival for {pin}, which has a clocked arc from {related}")
            if capacitance is None:
                raise ModelError(f"pin {pin} has no capacitance before its arcs")
            body = []
            i += 1
            while not re.match(r"^\s*\}$", lines[i]):
                body.append(lines[i])
                i += 1
            index_line = [entry for entry in body if "index_1(" in entry]
            values_line = [entry for entry in body if "values(" in entry]
            if len(values_line) != 1 or len(body) != len(index_line) + 1 or len(index_line) > 1:
                raise ModelError(f"{pin} cell_{edge} is not a table of one axis")
            values = numbers(re.search(r"values\((.*)\);", values_line[0]).group(1))
            if index_line:
                index = numbers(re.search(r"index_1\((.*)\);", index_line[0]).group(1))
            else:
                index = [0.0]
            if len(index) != len(values):
                raise ModelError(f"{pin} cell_{edge} has {len(index)} loads and {len(values)} values")

            load = arrivals[pin]["load"] + capacitance
            shift = arrivals[pin][edge] - ROUNDING - table_value(index, values, load)
            shifted = ",".join(f"{value + shift:.5f}" for value in values)
            out.append(line)
            out.extend(index_line)
            out.append(re.sub(r"values\(.*\);", f'values("{shifted}");', values_line[0]))
            out.append(lines[i])
            shifts.append((shift, pin, edge, related))
            seen.add(pin)
            i += 1
            continue

        out.append(line)
        i += 1

    unused = sorted(set(arrivals) - seen)
    if unused:
        raise ModelError(f"no clocked arc for {len(unused)} ports with arrivals, first {unused[0]}")
    if not shifts:
        raise ModelError("the model has no clocked output arc")
    return out, shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late", help="model written by write_timing_model")
    parser.add_argument("arrivals", help="port, early rise and fall arrival (ps) and port load (fF) a line")
    parser.add_argument("early", help="early model to write")
    parser.add_argument("--library", required=True, help="library name of the early model")
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        with open(args.late) as source:
            lines = source.read().split("\n")
        out, shifts = shift_model(lines, arrivals, args.library)
    except (ModelError, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"early_model: {error}", file=sys.stderr)
        return 1
    with open(args.early, "w") as target:
        target.write("\n".join(out))

    shifts.sort()
    earliest, latest = shifts[0], shifts[-1]
    print(f"early_model: {len(shifts)} arcs of {len(arrivals)} ports shifted, "
          f"{earliest[0]:.1f} ps ({earliest[1]} {earliest[2]}) to {latest[0]:.1f} ps ({latest[1]} {latest[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

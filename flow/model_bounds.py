#!/usr/bin/env python3
"""Writes the late and early timing models of a corner from the model of write_timing_model and
the block's flat port timing, so that neither model is optimistic against the flat netlist at any
load and slew of the bound points."""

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


def axis(fields, where, name):
    if len(fields) < 2:
        raise ModelError(f"{where}: {name} without points")
    points = [figure(value) for value in fields[1:]]
    if None in points or points != sorted(set(points)) or points[0] < 0:
        raise ModelError(f"{where}: {name} are not rising figures")
    return points


def read_bounds(path):
    """flat arrivals of every output bit at each clock slew and load, and requirements of every
    input bit at each data and clock slew"""
    loads = None
    slews = None
    outputs = {}
    checks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if fields[0] in ("loads", "slews"):
                if loads is not None and fields[0] == "loads" or slews is not None and fields[0] == "slews":
                    raise ModelError(f"{where}: {fields[0]} given twice")
                if fields[0] == "loads":
                    loads = axis(fields, where, "loads")
                else:
                    slews = axis(fields, where, "slews")
            elif loads is None or slews is None:
                raise ModelError(f"{where}: loads and slews must come first")
            elif fields[0] == "output":
                if len(fields) != 8:
                    raise ModelError(f"{where}: output, port, clock slew, load, early rise and fall, late rise and fall expected")
                port = fields[1]
                values = [figure(value) for value in fields[2:]]
                if None in values:
                    raise ModelError(f"{where}: output {port} has no arrival")
                slew, load, early_rise, early_fall, late_rise, late_fall = values
                if slew not in slews or load not in loads:
                    raise ModelError(f"{where}: output {port} at {slew} ps and {load} fF, which are not bound points")
                points = outputs.setdefault(port, {})
                if (slew, load) in points:
                    raise ModelError(f"{where}: output {port} at {slew} ps and {load} fF given twice")
                points[(slew, load)] = {"early": {"rise": early_rise, "fall": early_fall},
                                        "late": {"rise": late_rise, "fall": late_fall}}
            elif fields[0] == "check":
                if len(fields) != 8 or fields[2] not in CHECKS:
                    raise ModelError(f"{where}: check, port, check type, clock, data slew, clock slew, rise and fall expected")
                key = tuple(fields[1:4])
                data_slew, clock_slew = figure(fields[4]), figure(fields[5])
                if data_slew not in slews or clock_slew not in slews:
                    raise ModelError(f"{where}: {' '.join(key)} at slews {fields[4]} and {fields[5]}, which are not bound points")
                points = checks.setdefault(key, {})
                if (data_slew, clock_slew) in points:
                    raise ModelError(f"{where}: {' '.join(key)} at slews {data_slew} and {clock_slew} ps given twice")
                values = {edge: figure(value) for edge, value in zip(EDGES, fields[6:])}
                if values["rise"] is None and values["fall"] is None:
                    raise ModelError(f"{where}: {' '.join(key)} has neither edge")
                points[(data_slew, clock_slew)] = values
            else:
                raise ModelError(f"{where}: unknown kind {fields[0]}")
    if loads is None or slews is None:
        raise ModelError(f"{path} has no loads or slews")
    if not outputs:
        raise ModelError(f"{path} has no output")
    if not checks:
        raise ModelError(f"{path} has no input check")

    # every figure at every point, so that no table entry is left without a bound
    for port, points in outputs.items():
        missing = [(slew, load) for slew in slews for load in loads if (slew, load) not in points]
        if missing:
            raise ModelError(f"output {port} has no flat arrival at {missing[0][0]} ps and {missing[0][1]} fF")
    for key, points in checks.items():
        missing = [(data, clock) for data in slews for clock in slews if (data, clock) not in points]
        if missing:
            raise ModelError(f"{' '.join(key)} has no flat requirement at slews {missing[0][0]} and {missing[0][1]} ps")
        for edge in EDGES:
            present = {points[point][edge] is not None for point in points}
            if len(present) != 1:
                raise ModelError(f"{' '.join(key)} {edge} has a flat requirement at some slews only")
    return loads, slews, outputs, checks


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


def joined(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table_lines(indent, group, template, index_1, index_2, rows):
    """a two-axis table, one row of values for each point of index_1"""
    inner = indent + "  "
    text = [f"{indent}{group}({template}) {{",
            f'{inner}index_1("{joined(index_1)}");',
            f'{inner}index_2("{joined(index_2)}");']
    for number, row in enumerate(rows):
        start = f"{inner}values(" if number == 0 else f"{inner}       "
        end = ", \\" if number < len(rows) - 1 else ");"
        text.append(f'{start}"{joined(row)}"{end}')
    text.append(f"{indent}}}")
    return text


def bound_model(lines, loads, slews, outputs, checks, library, side):
    """the model with its clocked output arcs at the flat arrivals of one side at every clock slew
    and load, and its input checks at the flat requirements at every data and clock slew, and the
    shifts made against the nominal model"""
    out = []
    shifts = {"output": [], "setup": [], "hold": []}
    pin = None
    capacitance = None
    related = None
    kind = None
    templates = False
    outputs_seen = set()
    checks_seen = set()
    i = 0
    while i < len(lines):
        line = lines[i]

        # library name, comment and the templates of the bounded tables
        match = re.match(r"^library \((\S+)\) \{$", line)
        if match:
            out.append(f"library ({library}) {{")
            i += 1
            continue
        if re.match(r"^\s*comment\s*:", line) and pin is None:
            text = (f"{side} clocked output arcs and input checks bounded by flat timing at "
                    f"{', '.join(f'{load:g}' for load in loads)} fF and {', '.join(f'{slew:g}' for slew in slews)} ps, "
                    "written by flow/model_bounds.py")
            out.append(re.sub(r":.*$", f': "{text}";', line))
            i += 1
            continue
        if not templates and re.match(r"^\s*(type|cell) ?\(", line):
            out.extend(["  lu_table_template(bound_delay) {",
                        "    variable_1 : input_net_transition;",
                        "    variable_2 : total_output_net_capacitance;",
                        f'    index_1("{joined(slews)}");',
                        f'    index_2("{joined(loads)}");',
                        "  }",
                        "  lu_table_template(bound_check) {",
                        "    variable_1 : constrained_pin_transition;",
                        "    variable_2 : related_pin_transition;",
                        f'    index_1("{joined(slews)}");',
                        f'    index_2("{joined(slews)}");',
                        "  }"])
            templates = True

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

        # input check: the scalar becomes a table of the flat requirement at each data and clock slew
        match = re.match(r"^(\s*)(rise|fall)_constraint\((\w+)\) \{$", line)
        if match:
            indent, edge, template = match.groups()
            key = (pin, kind, related)
            if kind not in CHECKS:
                raise ModelError(f"{pin} has a {kind} check from {related}, which the models do not cover")
            if template != "scalar":
                raise ModelError(f"{pin} {kind} {edge} from {related} is a table, not a scalar")
            if key not in checks or checks[key][(slews[0], slews[0])][edge] is None:
                raise ModelError(f"no flat {kind} {edge} requirement for {pin} from {related}")
            index_line, values_line, index, values, i = read_table(lines, i, pin, f"{kind} {edge}")
            rows = [[checks[key][(data, clock)][edge] + ROUNDING for clock in slews] for data in slews]
            out.extend(table_lines(indent, f"{edge}_constraint", "bound_check", slews, slews, rows))
            for row in rows:
                for value in row:
                    shifts[kind.split("_")[0]].append((value - values[0], pin, edge, related))
            checks_seen.add(key + (edge,))
            i += 1
            continue

        # clocked output arc: the load table becomes a table of the flat arrival at each clock slew
        # and load, with the model pin's own capacitance added to the chip's load
        match = re.match(r"^(\s*)cell_(rise|fall)\(\w+\) \{$", line)
        if match and kind in UNSHIFTED:
            match = None
        elif match and kind not in ("rising_edge", "falling_edge"):
            raise ModelError(f"{pin} has a {kind or 'combinational'} delay arc, which the models do not cover")
        if match:
            indent, edge = match.groups()
            if pin not in outputs:
                raise ModelError(f"no flat arrival for {pin}, which has a clocked arc from {related}")
            if capacitance is None:
                raise ModelError(f"pin {pin} has no capacitance before its arcs")
            index_line, values_line, index, values, i = read_table(lines, i, pin, f"cell_{edge}")
            margin = ROUNDING if side == "late" else -ROUNDING
            totals = [load + capacitance for load in loads]
            rows = [[outputs[pin][(slew, load)][side][edge] + margin for load in loads] for slew in slews]
            out.extend(table_lines(indent, f"cell_{edge}", "bound_delay", slews, totals, rows))
            for row in rows:
                for value, total in zip(row, totals):
                    shifts["output"].append((value - table_value(index, values, total), pin, edge, related))
            outputs_seen.add(pin)
            i += 1
            continue

        out.append(line)
        i += 1

    if not templates:
        raise ModelError("the model has no cell")
    unused = sorted(set(outputs) - outputs_seen)
    if unused:
        raise ModelError(f"no clocked arc for {len(unused)} outputs with arrivals, first {unused[0]}")
    wanted = {key + (edge,) for key, points in checks.items() for edge in EDGES
              if points[(slews[0], slews[0])][edge] is not None}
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
    parser.add_argument("bounds", help="flat arrivals of every output bit and requirements of every input bit at each bound point")
    parser.add_argument("--late", nargs=2, metavar=("LIBRARY", "FILE"), required=True,
                        help="library name and file of the late model")
    parser.add_argument("--early", nargs=2, metavar=("LIBRARY", "FILE"), required=True,
                        help="library name and file of the early model")
    args = parser.parse_args()

    models = []
    try:
        loads, slews, outputs, checks = read_bounds(args.bounds)
        with open(args.model) as source:
            lines = source.read().split("\n")
        for side, (library, path) in (("late", args.late), ("early", args.early)):
            out, shifts = bound_model(lines, loads, slews, outputs, checks, library, side)
            models.append((side, library, path, out, shifts))
    except (ModelError, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"model_bounds: {error}", file=sys.stderr)
        return 1

    for side, library, path, out, shifts in models:
        with open(path, "w") as target:
            target.write("\n".join(out))
        print(f"model_bounds: {library}: {len(shifts['output'])} clocked arc entries of {len(outputs)} outputs "
              f"moved {span(shifts['output'])}")
        for check in ("setup", "hold"):
            print(f"model_bounds: {library}: {len(shifts[check])} {check} entries moved {span(shifts[check])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

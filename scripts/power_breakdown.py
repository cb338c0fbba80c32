#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, with internal, switching and leakage power apart,
and the clock gates with the flops below them and their enable rates.

Inputs: the sign-off's power/instances.tsv and activity/activity.tcl (a run's folder under
build/signoff), and the groups that scripts/power_groups.tcl writes from the same database.

    DB=build/signoff/NAME/layout/final.odb OUT=build/power/groups.txt openroad -exit -no_init scripts/power_groups.tcl
    python3 scripts/power_breakdown.py build/signoff/NAME build/power/groups.txt

Every instance of instances.tsv must have a group and every grouped cell with a function a row of
power; otherwise the script stops with an error.
"""

import argparse
import collections
import os
import re
import sys

GROUPS = ["clock", "register", "logic", "hold", "macro", "physical"]


class BreakdownError(Exception):
    pass


def read_power(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != want:
            raise BreakdownError(f"{path}: columns {header}, {want} expected")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = [float(value) for value in fields[2:]]
    return rows


def read_groups(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no {path}")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in GROUPS:
                raise BreakdownError(f"{path}:{number}: unreadable line")
            groups[fields[0]] = (fields[1], fields[2], fields[3])
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def mw(value):
    return f"{value * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/jorhat_fre")
    parser.add_argument("groups", help="the file that scripts/power_groups.tcl wrote")
    args = parser.parse_args()

    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    groups = read_groups(args.groups)
    missing = sorted(name for name in power if name not in groups)
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power file have no group, first {missing[0]}")
    unpowered = sorted(name for name, (_, group, _) in groups.items() if group != "physical" and name not in power)
    if unpowered:
        raise BreakdownError(f"{len(unpowered)} cells have no power row, first {unpowered[0]}")

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit_group = collections.defaultdict(float)
    for name, values in power.items():
        cell, group, unit = groups[name]
        for entry in (by_group[group], by_unit[unit]):
            for index in range(4):
                entry[index] += values[index]
            entry[4] += 1
        by_unit_group[(unit, group)] += values[3]
    total = [sum(entry[index] for entry in by_group.values()) for index in range(4)]

    print(f"power of {os.path.join(args.run, 'power', 'instances.tsv')}, mW")
    print(f"{'group':<10} {'cells':>7} {'internal':>8} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for group in GROUPS:
        entry = by_group.get(group, [0.0, 0.0, 0.0, 0.0, 0])
        print(f"{group:<10} {entry[4]:>7} {mw(entry[0])} {mw(entry[1]):>9} {mw(entry[2])} {mw(entry[3])} "
              f"{100 * entry[3] / total[3]:5.1f}%")
    print(f"{'all':<10} {sum(e[4] for e in by_group.values()):>7} {mw(total[0])} {mw(total[1]):>9} "
          f"{mw(total[2])} {mw(total[3])}")

    print()
    print(f"{'unit':<26} {'cells':>7} {'internal':>8} {'switching':>9} {'leakage':>8} {'total':>8}  "
          f"{'clock':>6} {'regs':>6} {'logic':>6} {'hold':>6} {'macro':>6}")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        split = " ".join(f"{by_unit_group[(unit, group)] * 1e3:6.2f}" for group in GROUPS[:5])
        print(f"{unit:<26} {entry[4]:>7} {mw(entry[0])} {mw(entry[1]):>9} {mw(entry[2])} {mw(entry[3])}  {split}")

    gates_path = os.path.splitext(args.groups)[0] + "_gates.txt"
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    print()
    print(f"{'clock gate':<44} {'flops':>5} {'macro pins':>10} {'enable high':>11} {'gclk toggles/ns':>15}")
    gated = 0
    with open(gates_path) as handle:
        for line in handle:
            name, cell, flops, macros = line.rstrip("\n").split("\t")
            pin = name.replace("/", ".")
            if f"{pin}.ENA" not in activity or f"{pin}.GCLK" not in activity:
                raise BreakdownError(f"no activity for the pins of {name}")
            gated += int(flops)
            print(f"{name:<44} {flops:>5} {macros:>10} {activity[pin + '.ENA'][1]:11.3f} "
                  f"{activity[pin + '.GCLK'][0] / 1e9:15.3f}")
    registers = by_group["register"][4]
    print(f"flops behind a gate: {gated} of {registers} ({100 * gated / registers:.1f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: error: {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Reads back the register clone record that the views hand over, against the views' netlist.

    scripts/check_clone_record.py VIEWS/jorhat_fre_clones.csv VIEWS/jorhat_fre.v

The record is the one that flow/clone.tcl writes in the cloning stage of the same build. The
check fails unless the header is the record's, every line parses, each register's clone count
equals its clone lines, every clone names a register of the record, and every register and
clone is a flip-flop instance of the netlist under the recorded name. It prints one line per
finding, starting "read_views:", and exits 0 only when there is none.
"""

import csv
import re
import sys

HEADER = ["kind", "name", "original", "round", "sinks_before", "sinks_after", "clones",
          "slack_before_ps", "slack_after_ps"]


def instances(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            m = pattern.match(line)
            if m and m.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[m.group(2).replace("\\", "")] = m.group(1)
    return cells


def main():
    if len(sys.argv) != 3:
        print("usage: check_clone_record.py RECORD NETLIST")
        return 2
    record, netlist = sys.argv[1:]
    misses = []
    cells = instances(netlist)
    registers = {}
    clones = {}
    with open(record, newline="") as f:
        rows = list(csv.reader(f))
    if not rows or rows[0] != HEADER:
        print(f"read_views: miss clone record header is {rows[0] if rows else 'missing'}")
        return 1
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            misses.append(f"line {number} has {len(row)} fields")
            continue
        entry = dict(zip(HEADER, row))
        try:
            if entry["kind"] == "register":
                registers[entry["name"]] = int(entry["clones"])
                int(entry["sinks_before"]), int(entry["sinks_after"])
                float(entry["slack_before_ps"]), float(entry["slack_after_ps"])
            elif entry["kind"] == "clone":
                clones[entry["name"]] = entry["original"]
                int(entry["sinks_after"])
            else:
                misses.append(f"line {number} is of kind '{entry['kind']}'")
        except ValueError as error:
            misses.append(f"line {number}: {error}")
    for name, original in clones.items():
        if original not in registers:
            misses.append(f"clone {name} names {original}, which is no register of the record")
    for name, count in registers.items():
        made = sum(1 for original in clones.values() if original == name)
        if made != count:
            misses.append(f"register {name} is given {count} clones and has {made} clone lines")
    for name in list(registers) + list(clones):
        cell = cells.get(name)
        if cell is None:
            misses.append(f"{name} is no instance of the netlist")
        elif not re.search(r"DF", cell):
            misses.append(f"{name} is a {cell}, not a flip-flop")
    if not registers:
        misses.append("the record holds no register")
    for miss in misses[:20]:
        print(f"read_views: miss clone record: {miss}")
    if len(misses) > 20:
        print(f"read_views: miss clone record: and {len(misses) - 20} more")
    print(f"read_views: clones {len(registers)} registers and {len(clones)} clones in the record, "
          f"{len(misses)} misses against the netlist")
    if misses:
        return 1
    print("read_views: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

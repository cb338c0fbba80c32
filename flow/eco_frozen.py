#!/usr/bin/env python3
"""Writes the [frozen] table of the 1.1 sign-off from the ECO's cell report.

The start cells that the ECO removes are the old cones of the changed endpoints, which placement
counts as removed. They are listed by name, so that every other start cell stays under the check.
"""

import argparse
import sys

HEADER = """\
# written by flow/eco_frozen.py from the ECO's cell report (make eco-frozen); make check-eco-frozen
# compares it with the report of the current build
[frozen]
start = "build/jorhat_fre/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the start cells removed by the ECO are the old cones of the changed base-layer endpoints, swept once their endpoints moved to the new cones, with the repair and hold buffers that stood on them"
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="eco_cells.txt of the ECO stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    removed = []
    added = 0
    for number, line in enumerate(open(arguments.report), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "removed":
            removed.append(words[1])
        elif len(words) == 3 and words[0] == "added":
            added += 1
        else:
            raise SystemExit(f"{arguments.report} line {number}: not read: {line.rstrip()}")
    if not removed or not added:
        raise SystemExit(f"{arguments.report}: {added} cells added and {len(removed)} removed, an empty ECO")

    names = [name.replace("\\", "") for name in sorted(removed)]
    with open(arguments.out, "w") as stream:
        stream.write(HEADER)
        stream.write("except = [\n")
        for name in names:
            stream.write(f'  "{name}",\n')
        stream.write("]\n")
    print(f"eco frozen: {len(names)} removed start cells listed, {added} cells added")


if __name__ == "__main__":
    sys.exit(main())

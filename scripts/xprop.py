#!/usr/bin/env python3
"""Four-state reset check of jorhat_fre with Icarus Verilog, on the RTL or on a gate netlist."""

import argparse
import json
import os
import sys

import gatelevel
from gatelevel import CheckError, ROOT

# Icarus 13 rejects a part-select of an element of a packed array argument indexed by a loop
# variable. the simulation copy reads the element whole and shifts or masks it, which is equal.
ICARUS_REWRITES = [
    ("rtl/fre_cdf_build.sv",
     "sum = sum + 15'(values[lane][12:0]);",
     "sum = sum + 15'(values[lane] & 26'h1fff);"),
    ("rtl/fre_cdf_build.sv",
     "sum = sum + values[lane][25:13];",
     "sum = sum + 13'(values[lane] >> 13);"),
]


def rtl_sources(work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    texts = {}
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            raise CheckError(f"{name} from design.json not found")
        texts[name] = open(path).read()
    for name, old, new in ICARUS_REWRITES:
        if name not in texts or texts[name].count(old) != 1:
            raise CheckError(f"{name} no longer holds '{old}' once; review the Icarus rewrites")
        texts[name] = texts[name].replace(old, new)
    sources = []
    for name in design["files"]:
        copy = os.path.join(folder, name.replace("/", "_"))
        with open(copy, "w") as out:
            out.write(texts[name])
        sources.append(copy)
    kit_seq = os.path.join(gatelevel.KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    return sources + [kit_seq]


def gate_sources(netlist_path, work):
    cells = gatelevel.read_models()
    netlist = gatelevel.read_netlist(netlist_path)
    if netlist.module != "jorhat_fre":
        raise CheckError(f"{netlist_path} holds {netlist.module}, not jorhat_fre")
    sim_netlist = os.path.join(work, "netlist.v")
    wrappers = gatelevel.write_sim_netlist(netlist_path, cells, netlist.instances, sim_netlist)
    return [wrappers, sim_netlist] + gatelevel.model_files()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--work", help="folder for the simulation files (default build/simchk/xprop_rtl or xprop_NAME)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    stem = os.path.splitext(os.path.basename(args.netlist))[0] if args.netlist else "rtl"
    work = args.work or os.path.join("build/simchk", f"xprop_{stem}")
    os.makedirs(work, exist_ok=True)

    sources = gate_sources(args.netlist, work) if args.netlist else rtl_sources(work)
    binary = os.path.join(work, "xprop_tb.vvp")
    gatelevel.run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", binary, os.path.join(ROOT, "scripts/xprop_tb.sv")] + sources,
                  os.path.join(work, "compile.log"), args.timeout)
    log = gatelevel.run(["vvp", "-n", binary], os.path.join(work, "sim.log"), args.timeout)

    outputs = []
    problems = []
    done = False
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["OUTPUT"] and len(words) == 5:
            outputs.append((words[1], words[2], int(words[3]), float(words[4])))
        elif words[:1] == ["PROBLEM"]:
            problems.append(line[len("PROBLEM "):])
        elif words[:1] in (["CYCLES"], ["BEATS"]):
            print(line.lower())
        elif words[:2] == ["XPROP", "DONE"]:
            done = True
    if not done or len(outputs) != 10:
        raise CheckError(f"the simulation ended early, see {work}/sim.log")

    totals = {"control": [0, 0], "data": [0, 0]}
    for kind, name, cycles, first_ns in outputs:
        totals[kind][0] += 1
        totals[kind][1] += cycles
        if cycles:
            print(f"unknown: {name} in {cycles} cycles, first at {first_ns:.3f} ns")
    for text in problems:
        print(f"problem: {text}")
    print(f"data: {totals['data'][0]} outputs, {totals['data'][1]} unknown cycles")
    print(f"xprop: {totals['control'][0]} control outputs, {totals['control'][1]} unknown cycles")
    return 0 if totals["control"][1] == 0 and totals["data"][1] == 0 and not problems else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"xprop: error: {error}")
        sys.exit(2)

#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a jorhat_fre gate netlist with Icarus Verilog."""

import argparse
import os
import random
import re
import sys

import gatelevel
from gatelevel import CheckError

CHAINS = 8
CLOCKS = ["pix_clk"] * 7 + ["reg_clk"]
MAX_BITS = 8192
CLONE = re.compile(r"^(.*)_clone\d+(\$.*)?$")


def original_name(name):
    """a register clone's original: a clone takes its original's scan input and shifts the same bit
    beside the chain"""
    match = CLONE.match(name)
    return match.group(1) + (match.group(2) or "") if match else name


def trace(connectivity, start):
    """the scan cells from an input port to an output port, and the inversions on the way"""
    stages = []
    seen = set()
    inversions = 0
    net = start
    while True:
        ends = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, odd = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in connectivity.loads.get(current, []):
                if owner == "port":
                    if pin.startswith("scan_out["):
                        ends.append((pin, None, odd))
                elif owner == "assign":
                    stack.append((pin, odd))
                else:
                    kind = connectivity.kind(owner)
                    if kind in ("buffer", "inverter"):
                        stack.append((connectivity.output_net(owner), odd + (kind == "inverter")))
                    elif pin == "SI":
                        ends.append((owner.name, owner, odd))
        names = {name for name, _, _ in ends}
        ends = [end for end in ends if end[1] is None or original_name(end[0]) == end[0]
                or original_name(end[0]) not in names]
        where = stages[-1].name if stages else start
        if not ends:
            raise CheckError(f"broken after {where} ({len(stages)} flops): net {net} reaches no scan input")
        if len(ends) > 1:
            names = ", ".join(name for name, _, _ in ends[:3])
            raise CheckError(f"forks after {where}: net {net} reaches {names}")
        name, cell, odd = ends[0]
        inversions += odd
        if cell is None:
            return stages, name, inversions
        if cell.name in seen:
            raise CheckError(f"loops back to {cell.name}")
        seen.add(cell.name)
        stages.append(cell)
        model = gatelevel.model_of(connectivity.cells, cell.master)
        if not model.name.startswith("SDFH"):
            raise CheckError(f"{cell.name} is a {cell.master}, and the bench shifts on rising edges of SDFH cells only")
        output = "QN" if "QN" in model.outputs else "Q"
        inversions += output == "QN"
        net = cell.pins.get(output)


def plain(name):
    """an instance name without the escapes that the database and the netlist writer differ in"""
    return name.replace("\\", "")


def read_order(path):
    """the intended order that the stitching wrote: for each chain its flops in shift order, and each
    register clone with its original"""
    if not os.path.isfile(path):
        raise CheckError(f"no scan order file {path}")
    chains = {}
    clones = {}
    chain = None
    last = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) >= 5 and words[4] == "flops":
                chain = int(words[1])
                chains[chain] = {"clock": words[2], "count": int(words[3]), "flops": []}
            elif words[0] in ("in", "out") and len(words) == 2 and chain is not None:
                pass
            elif words[0] == "flop" and len(words) >= 2 and chain is not None:
                last = plain(words[1])
                chains[chain]["flops"].append(last)
            elif words[0] == "clone" and len(words) >= 2 and last is not None:
                clones[plain(words[1])] = last
            else:
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, {CHAINS} expected")
    for number, entry in chains.items():
        if len(entry["flops"]) != entry["count"]:
            raise CheckError(f"{path}: chain {number} says {entry['count']} flops and lists {len(entry['flops'])}")
    return chains, clones


def order_fault(traced, intended):
    """where a traced chain leaves the intended order, or None"""
    names = [plain(flop.name) for flop in traced]
    for index, (got, want) in enumerate(zip(names, intended)):
        if got != want:
            return f"order differs at flop {index + 1}: traced {got}, intended {want}"
    if len(names) != len(intended):
        return f"order differs: {len(names)} flops traced, {len(intended)} intended"
    return None


def make_pattern(length, seed):
    """a one walking through each block of 16 bits, then sparse pseudo-random bits, at least twice
    the length in all"""
    walking = [int(index % 16 == (index // 16) % 16) for index in range(length)]
    generator = random.Random(seed)
    return walking + [int(generator.random() < 1 / 16) for _ in range(length + 16)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--work", help="folder for the simulation files (default build/simchk/scan_NAME)")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--order", help="the stitching's intended order (default scan_order.txt beside the netlist)")
    args = parser.parse_args()
    order_path = args.order or os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "scan_order.txt")
    intended, intended_clones = read_order(order_path)

    stem = os.path.splitext(os.path.basename(args.netlist))[0]
    work = args.work or os.path.join("build/simchk", f"scan_{stem}")
    os.makedirs(work, exist_ok=True)

    cells = gatelevel.read_models()
    netlist = gatelevel.read_netlist(args.netlist)
    connectivity = gatelevel.Connectivity(netlist, cells)

    # chains from the netlist
    chains = []
    for chain in range(CHAINS):
        entry = {"chain": chain, "flops": [], "inversions": 0, "clock": "-", "fault": None}
        try:
            if f"scan_in[{chain}]" not in connectivity.driver:
                raise CheckError(f"no port scan_in[{chain}]")
            flops, end, inversions = trace(connectivity, f"scan_in[{chain}]")
            entry.update(flops=flops, inversions=inversions)
            if not flops:
                raise CheckError(f"scan_in[{chain}] reaches {end} with no flop")
            if end != f"scan_out[{chain}]":
                raise CheckError(f"ends on {end}")
            clocks = sorted({connectivity.source_port(flop.pins.get("CLK"), ["CLK"]) or "none" for flop in flops})
            entry["clock"] = ",".join(clocks)
            if clocks != [CLOCKS[chain]]:
                raise CheckError(f"flops on {entry['clock']}, {CLOCKS[chain]} expected")
            if len(flops) * 2 + 16 > MAX_BITS:
                raise CheckError(f"{len(flops)} flops, more than the bench holds")
            if intended[chain]["clock"] != CLOCKS[chain]:
                raise CheckError(f"the order file puts chain {chain} on {intended[chain]['clock']}")
            misorder = order_fault(flops, intended[chain]["flops"])
            if misorder:
                raise CheckError(misorder)
        except CheckError as error:
            entry["fault"] = str(error)
        chains.append(entry)

    # every flop on a chain
    chained = {flop.name for entry in chains for flop in entry["flops"]}
    flops = [instance for instance in netlist.instances if connectivity.kind(instance) == "flop"]
    scan_cells = {flop.name for flop in flops if "SI" in gatelevel.model_of(cells, flop.master).inputs}
    unscanned = [flop.name for flop in flops if flop.name not in scan_cells]
    names = {flop.name for flop in flops}
    clones = [flop.name for flop in flops if original_name(flop.name) != flop.name and original_name(flop.name) in names]
    off_chain = [flop.name for flop in flops
                 if flop.name in scan_cells and flop.name not in chained and flop.name not in clones]

    # a clone's scan input comes from where its original's does, or from a clone of that register
    by_name = {flop.name: flop for flop in flops}

    def scan_source(flop):
        net = flop.pins.get("SI")
        for _ in range(64):
            owner = connectivity.driver.get(net)
            if owner is None or owner[0] in ("port", "assign"):
                return owner[1] if owner else None
            if connectivity.kind(owner[0]) not in ("buffer", "inverter"):
                return original_name(owner[0].name)
            net = owner[0].pins.get("A")
        return None

    astray = [name for name in clones if scan_source(by_name[name]) != scan_source(by_name[original_name(name)])]
    # every clone beside the original that the order file gives it
    unlisted = sorted(name for name in clones
                      if intended_clones.get(plain(name)) != plain(original_name(name)))
    unlisted += sorted(name for name in intended_clones if name not in {plain(clone) for clone in clones})

    # bench inputs
    with open(os.path.join(work, "chains.mem"), "w") as table, open(os.path.join(work, "patterns.mem"), "w") as patterns:
        for entry in chains:
            chain = entry["chain"]
            length = len(entry["flops"])
            pattern = make_pattern(length, 1000 + chain) if entry["fault"] is None else []
            entry["bits"] = len(pattern)
            clock = ["pix_clk", "reg_clk"].index(CLOCKS[chain])
            table.write(f"{length:x} {entry['inversions'] % 2:x} {clock:x} {len(pattern):x}\n")
            patterns.write(f"@{chain * MAX_BITS:x}\n")
            patterns.write("".join(f"{bit}\n" for bit in pattern))

    sim_netlist = os.path.join(work, "netlist.v")
    wrappers = gatelevel.write_sim_netlist(args.netlist, cells, netlist.instances, sim_netlist)
    binary = os.path.join(work, "scan_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary,
                       os.path.join(gatelevel.ROOT, "scripts/scan_tb.sv"), wrappers, sim_netlist] + gatelevel.model_files()
    gatelevel.run(compile_command, os.path.join(work, "compile.log"), args.timeout)
    log = gatelevel.run(["vvp", "-n", binary, f"+dir={work}"], os.path.join(work, "sim.log"), args.timeout)

    results = {}
    done = False
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["CHAIN"] and len(words) == 10:
            results[int(words[1])] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        elif words[:2] == ["SCAN", "DONE"]:
            done = True
        elif words[:2] == ["SCAN", "ERROR"]:
            raise CheckError(line)
    if not done or len(results) != CHAINS:
        raise CheckError(f"the simulation ended early, see {work}/sim.log")

    passed = 0
    print(f"{'chain':<6} {'clock':<8} {'flops':>6} {'inversions':>10} {'bits':>6}  result")
    for entry in chains:
        chain = entry["chain"]
        result = results[chain]
        row = f"{chain:<6} {entry['clock']:<8} {len(entry['flops']):>6} {entry['inversions']:>10} {entry['bits']:>6}  "
        expected_checks = entry["bits"] - len(entry["flops"]) + 1
        if entry["fault"] is not None:
            print(row + f"FAIL {entry['fault']}")
        elif result["errors"] or result["checked"] != expected_checks:
            detail = f"{result['errors']} of {result['checked']} bits wrong, {result['unknown']} unknown"
            print(row + f"FAIL {detail}, first after shift {result['first'] + 1}")
        else:
            print(row + "PASS")
            passed += 1
    summary = f"scan shift: {CHAINS} chains, {passed} passed, {CHAINS - passed} failed"
    if unscanned:
        print(f"flops without scan: {len(unscanned)}, first {unscanned[0]}")
        summary += f", {len(unscanned)} flop{'s' * (len(unscanned) != 1)} without scan"
    if off_chain:
        print(f"scan flops on no chain: {len(off_chain)}, first {off_chain[0]}")
        summary += f", {len(off_chain)} scan flop{'s' * (len(off_chain) != 1)} on no chain"
    print(f"register clones beside their originals: {len(clones)}")
    if astray:
        print(f"clones whose scan input is not their original's: {len(astray)}, first {astray[0]}")
        summary += f", {len(astray)} clone{'s' * (len(astray) != 1)} astray"
    if unlisted:
        print(f"clones not beside their original in {order_path}: {len(unlisted)}, first {unlisted[0]}")
        summary += f", {len(unlisted)} clone{'s' * (len(unlisted) != 1)} not in the order"
    print(f"order: every chain compared with {order_path}")
    print(summary)
    return 0 if passed == CHAINS and not unscanned and not off_chain and not astray and not unlisted else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: error: {error}")
        sys.exit(2)

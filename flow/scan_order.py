#!/usr/bin/env python3
"""Writes the scan order of a jorhat_fre gate netlist, each chain from its input port through its
flops in shift order to its output port, after holding each chain to the order that the stitching
intended (flow/scan.tcl)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

import gatelevel
from gatelevel import CheckError
from scan_shift import CHAINS, order_fault, original_name, read_order, trace


def scan_source(connectivity, flop):
    """the port or register that a flop's scan input comes from, through buffers and inverters"""
    net = flop.pins.get("SI")
    for _ in range(64):
        owner = connectivity.driver.get(net)
        if owner is None or owner[0] in ("port", "assign"):
            return owner[1] if owner else None
        if connectivity.kind(owner[0]) not in ("buffer", "inverter"):
            return original_name(owner[0].name)
        net = owner[0].pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--expect", required=True, help="the stitching's intended order, which each chain must follow")
    args = parser.parse_args()
    intended, _ = read_order(args.expect)

    cells = gatelevel.read_models()
    netlist = gatelevel.read_netlist(args.netlist)
    connectivity = gatelevel.Connectivity(netlist, cells)

    flops = [instance for instance in netlist.instances if connectivity.kind(instance) == "flop"]
    names = {flop.name for flop in flops}
    clones = {}
    for flop in flops:
        original = original_name(flop.name)
        if original != flop.name and original in names:
            clones.setdefault(original, []).append(flop)
    by_name = {flop.name: flop for flop in flops}

    # A clone takes its original's scan input and drives no scan input, so the trace leaves it
    # out. It is listed after its original, because it captures and shifts the same bit.
    lines = [
        f"# scan order of {netlist.module}, written by flow/scan_order.py from {os.path.basename(args.netlist)}",
        "# chain N CLOCK FLOPS flops INVERSIONS inversions, then the input port, each flop in shift order",
        "# (instance and cell), each register clone beside its original, and the output port",
    ]
    total = 0
    listed = 0
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        if port_in not in connectivity.driver:
            raise CheckError(f"no port {port_in}")
        stages, port_out, inversions = trace(connectivity, port_in)
        if port_out != f"scan_out[{chain}]":
            raise CheckError(f"chain {chain} ends on {port_out}")
        misorder = order_fault(stages, intended[chain]["flops"])
        if misorder:
            raise CheckError(f"chain {chain}: {misorder} in {args.expect}")
        clocks = sorted({connectivity.source_port(flop.pins.get("CLK"), ["CLK"]) or "none" for flop in stages})
        lines.append(f"chain {chain} {','.join(clocks)} {len(stages)} flops {inversions} inversions")
        lines.append(f"in {port_in}")
        for flop in stages:
            lines.append(f"flop {flop.name} {flop.master}")
            for clone in clones.get(flop.name, []):
                if scan_source(connectivity, clone) != scan_source(connectivity, by_name[flop.name]):
                    raise CheckError(f"clone {clone.name} does not take the scan input of {flop.name}")
                lines.append(f"clone {clone.name} {clone.master}")
                listed += 1
        lines.append(f"out {port_out}")
        total += len(stages)
        print(f"scan order: chain {chain}, {len(stages)} flops, {','.join(clocks)}")

    unlisted = sum(len(group) for group in clones.values()) - listed
    if unlisted:
        raise CheckError(f"{unlisted} register clones have an original on no chain")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan order: {CHAINS} chains, {total} flops, {listed} clones, written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan order: error: {error}")
        sys.exit(1)

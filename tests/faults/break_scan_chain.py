# deliberate test fault: a copy of a gate netlist with one scan chain broken
import argparse

import netlist_edit
import scan_shift

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--how", choices=["cut", "swap", "enable"], default="enable",
                    help="cut: one scan input left open, swap: the scan inputs of two neighbours "
                         "exchanged, enable: one scan enable tied low")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

netlist, connectivity = netlist_edit.load(args.netlist)
flops, _, _ = scan_shift.trace(connectivity, f"scan_in[{args.chain}]")
first = flops[args.position]
second = flops[args.position + 1]

text = open(args.netlist).read()
if args.how == "cut":
    text = netlist_edit.reconnect(text, first, "SI", "")
elif args.how == "swap":
    text = netlist_edit.reconnect(text, first, "SI", netlist_edit.written(second.pins["SI"]))
    text = netlist_edit.reconnect(text, second, "SI", netlist_edit.written(first.pins["SI"]))
else:
    text = netlist_edit.reconnect(text, first, "SE", "1'b0")
netlist_edit.save(text, args.out)
print(f"{args.how}: chain {args.chain}, {first.name}")

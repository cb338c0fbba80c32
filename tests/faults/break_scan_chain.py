# deliberate test fault: a copy of a gate netlist with one scan chain broken
import argparse

import netlist_edit
import scan_shift

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--how", choices=["cut", "swap", "enable", "order"], default="enable",
                    help="cut: one scan input left open, swap: the scan inputs of two neighbours "
                         "exchanged, enable: one scan enable tied low, order: two neighbours "
                         "stitched in each other's place, so that the chain still shifts")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

netlist, connectivity = netlist_edit.load(args.netlist)
flops, _, _ = scan_shift.trace(connectivity, f"scan_in[{args.chain}]")
position = args.position
if args.how == "order":
    # two neighbours without register clones, whose scan inputs would follow them
    names = {instance.name for instance in netlist.instances}
    def has_clone(flop):
        return any(scan_shift.original_name(name) == flop.name and name != flop.name for name in names)
    while has_clone(flops[position]) or has_clone(flops[position + 1]):
        position += 1
first = flops[position]
second = flops[position + 1]

text = open(args.netlist).read()
if args.how == "cut":
    text = netlist_edit.reconnect(text, first, "SI", "")
elif args.how == "swap":
    text = netlist_edit.reconnect(text, first, "SI", netlist_edit.written(second.pins["SI"]))
    text = netlist_edit.reconnect(text, second, "SI", netlist_edit.written(first.pins["SI"]))
elif args.how == "order":
    # p -> first -> second -> next becomes p -> second -> first -> next
    after = flops[position + 2]
    text = netlist_edit.reconnect(text, second, "SI", netlist_edit.written(first.pins["SI"]))
    text = netlist_edit.reconnect(text, first, "SI", netlist_edit.written(second.pins["QN"]))
    text = netlist_edit.reconnect(text, after, "SI", netlist_edit.written(first.pins["QN"]))
else:
    text = netlist_edit.reconnect(text, first, "SE", "1'b0")
netlist_edit.save(text, args.out)
print(f"{args.how}: chain {args.chain}, {first.name}" + (f" and {second.name}" if args.how == "order" else ""))

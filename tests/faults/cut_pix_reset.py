# deliberate test fault: a copy of a gate netlist in which pix_rst_n no longer reaches its synchronizer
import argparse
import sys

import netlist_edit

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

netlist, connectivity = netlist_edit.load(args.netlist)

# the first flop behind the port, through input buffers
stack = ["pix_rst_n"]
first_stages = []
while stack:
    net = stack.pop()
    for owner, pin in connectivity.loads.get(net, []):
        if owner in ("port", "assign"):
            continue
        kind = connectivity.kind(owner)
        if kind == "buffer":
            stack.append(connectivity.output_net(owner))
        elif kind == "flop" and pin == "D":
            first_stages.append(owner)
if len(first_stages) != 1:
    sys.exit(f"pix_rst_n reaches {len(first_stages)} flops, one synchronizer input expected")

text = netlist_edit.reconnect(open(args.netlist).read(), first_stages[0], "D", "1'b1")
netlist_edit.save(text, args.out)
print(f"pix_rst_n cut from {first_stages[0].name}")

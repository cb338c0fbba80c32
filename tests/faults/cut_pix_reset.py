# deliberate test fault: a copy of a gate netlist in which pix_rst_n no longer reaches the pixel domain's synchronizer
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
# pix_rst_n enters two synchronizers, the pixel domain's (u_pix_rst) and the register domain's
# (u_regs/u_pix_rst); the fault cuts the first
pixel = [flop for flop in first_stages if flop.name.startswith("u_pix_rst")]
if len(first_stages) != 2 or len(pixel) != 1:
    sys.exit(f"pix_rst_n reaches {[flop.name for flop in first_stages]}, two synchronizer inputs expected, one of them u_pix_rst")
first_stages = pixel

text = netlist_edit.reconnect(open(args.netlist).read(), first_stages[0], "D", "1'b1")
netlist_edit.save(text, args.out)
print(f"pix_rst_n cut from {first_stages[0].name}")

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import gatelevel


def load(path):
    cells = gatelevel.read_models()
    netlist = gatelevel.read_netlist(path)
    return netlist, gatelevel.Connectivity(netlist, cells)


def _name_pattern(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return re.escape(name)
    return re.escape("\\" + name) + r"\s"


def written(net):
    """a net as the netlist spells it"""
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'b[01]", net) else "\\" + net + " "


def reconnect(text, instance, pin, net):
    """the netlist text with one pin of an instance moved to another net, or left open"""
    block = re.compile(r"(\s" + _name_pattern(instance.name) + r"\s*\(.*?\.{}\()([^()]*)(\))".format(pin), re.S)
    text, count = block.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {instance.name} not found")
    return text


def save(text, path):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(text)

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_128x64.sv"]

# the kit ships rvt models only. lvt and slvt cells have the same function, so a simulation copy
# of a netlist names every cell by its rvt twin.
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(?:L|R|SL)$")

# flop outputs change 10 ps after the clock edge, so that no flop changes before every flop on the
# same edge has sampled, however many buffers and gates its clock passes in the zero-delay cells.
FLOP_DELAY_NS = 0.01


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"


def read_models():
    cells = {}
    for path in model_files():
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} not found")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            header = body.split(";")[0]
            if re.search(r"\b(input|output)\b", header):
                declarations = re.findall(r"\b(input|output)\b([^,;)]*)", header)
            else:
                declarations = re.findall(r"\b(input|output)\b([^;]*);", body)
            for direction, names in declarations:
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"\w+", names):
                    (cell.inputs if direction == "input" else cell.outputs).append(name)
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)
            if len(gates) == 1 and gates[0][0] in ("buf", "not") and len(cell.inputs) == 1:
                cell.kind = "buffer" if gates[0][0] == "buf" else "inverter"
            elif "altos_dff" in function:
                cell.kind = "flop"
            cells[cell.name] = cell
    return cells


def model_of(cells, master):
    match = CELL_NAME.match(master)
    name = f"{match.group(1)}_ASAP7_75t_R" if match else master
    if name not in cells:
        raise CheckError(f"no simulation model for cell {master}")
    return cells[name]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.aliases = []


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' near token {position} ('{token}')")
        position += 1
        return token

    def net():
        name = take()
        if name == "{":
            bits = []
            while True:
                bits.append(net())
                if take() == "}":
                    return bits
        if name.startswith("\\"):
            name = name[1:]
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    while position < len(tokens):
        token = take()
        if token == "module":
            if netlist.module is not None:
                raise CheckError(f"{path}: more than one module, a flat netlist is expected")
            netlist.module = take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            while True:
                item = take()
                if item == ";":
                    break
                if item == "[":
                    high = int(take())
                    take(":")
                    width = (high, int(take()))
                    take("]")
                elif item != ",":
                    name = item.lstrip("\\")
                    if token != "wire":
                        netlist.ports[name] = (token, width)
        elif token == "assign":
            target = net()
            take("=")
            source = net()
            take(";")
            netlist.aliases.append((target, source))
        elif token == "endmodule":
            pass
        else:
            instance = Instance(token, take().lstrip("\\"))
            take("(")
            while True:
                item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise CheckError(f"{path}: unexpected '{item}' in the pins of {instance.name}")
                pin = take()
                take("(")
                if tokens[position] == ")":
                    take(")")
                    continue
                instance.pins[pin] = net()
                take(")")
            take(";")
            netlist.instances.append(instance)
    if netlist.module is None:
        raise CheckError(f"{path}: no module found")
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, (kind, width) in netlist.ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
    return bits


class Connectivity:
    """drivers and loads of every net, with assign statements folded in as buffers"""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for bit in port_bits(netlist, "input"):
            self.driver[bit] = ("port", bit)
        for bit in port_bits(netlist, "output"):
            self.loads.setdefault(bit, []).append(("port", bit))
        for instance in netlist.instances:
            model = model_of(cells, instance.master)
            for pin, nets in instance.pins.items():
                for bit, name in self._bits(pin, nets):
                    if pin in model.outputs:
                        if name in self.driver:
                            raise CheckError(f"net {name} has two drivers")
                        self.driver[name] = (instance, bit)
                    else:
                        self.loads.setdefault(name, []).append((instance, bit))
        for target, source in netlist.aliases:
            self.loads.setdefault(source, []).append(("assign", target))
            self.driver[target] = ("assign", source)

    @staticmethod
    def _bits(pin, nets):
        if isinstance(nets, list):
            return [(f"{pin}[{len(nets) - 1 - index}]", name) for index, name in enumerate(nets)]
        return [(pin, nets)]

    def kind(self, instance):
        return model_of(self.cells, instance.master).kind

    def output_net(self, instance):
        model = model_of(self.cells, instance.master)
        return instance.pins.get(model.outputs[0])

    def source_port(self, net, through):
        """the input port behind a net, followed back through buffers, inverters and the pins named"""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "port":
                return pin
            if owner == "assign":
                net = pin
                continue
            kind = self.kind(owner)
            if kind in ("buffer", "inverter"):
                net = owner.pins[model_of(self.cells, owner.master).inputs[0]]
            else:
                step = [name for name in through if name in owner.pins]
                if not step:
                    return None
                net = owner.pins[step[0]]
        return None


def write_sim_netlist(netlist_path, cells, instances, out_path):
    """the netlist with each cell named by its model, flops by their delayed wrappers"""
    masters = {}
    for instance in instances:
        model = model_of(cells, instance.master)
        masters[instance.master] = f"{model.name}_dly" if model.kind == "flop" else model.name
    text = open(netlist_path).read()
    head = re.compile(r"^(\s*)(\w+)(?=\s+\S+\s*\()", re.M)
    text = head.sub(lambda match: match.group(1) + masters.get(match.group(2), match.group(2)), text)
    with open(out_path, "w") as out:
        out.write(f"// simulation copy of {netlist_path}, written by scripts/gatelevel.py\n")
        out.write("`timescale 1ns/1ps\n")
        out.write(text)

    wrappers = os.path.join(os.path.dirname(out_path), "flops_dly.v")
    with open(wrappers, "w") as out:
        out.write("// kit flops with a clock-to-output delay, written by scripts/gatelevel.py\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted({name for name in masters.values() if name.endswith("_dly")}):
            model = cells[name[:-4]]
            ports = model.outputs + model.inputs
            out.write(f"module {name} ({', '.join(ports)});\n")
            for pin in model.outputs:
                out.write(f"  output {pin};\n  wire {pin}_cell;\n  assign #{FLOP_DELAY_NS} {pin} = {pin}_cell;\n")
            for pin in model.inputs:
                out.write(f"  input {pin};\n")
            connections = [f".{pin}({pin}_cell)" for pin in model.outputs] + [f".{pin}({pin})" for pin in model.inputs]
            out.write(f"  {model.name} u_cell ({', '.join(connections)});\nendmodule\n")
    return wrappers


def model_files():
    return [os.path.join(KIT_MODELS, name) for name in KIT_FILES] + [os.path.join(ROOT, name) for name in MACRO_MODELS]


def run(command, log_path, timeout):
    """runs a tool to its log; a failure, a crash or a time-out raises"""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"{command[0]} can't run: {error}")
    if result.returncode != 0:
        tail = open(log_path).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log_path}:\n" + "\n".join(tail))
    return open(log_path).read()

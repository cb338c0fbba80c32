# deliberate test fault: a copy of a register clone record in which one clone is given a name
# that no instance of the netlist has
import sys

source, out = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    if line.startswith("clone,"):
        fields = line.split(",")
        fields[1] = fields[1].replace("_clone", "_klone", 1)
        lines[number] = ",".join(fields)
        break
else:
    sys.exit(f"{source} holds no clone line")
with open(out, "w") as f:
    f.writelines(lines)

# Wrapper module LEVEL_view with the ports of the level's netlist and one instance of its Liberty cell
import re
import sys

netlist, level, target = sys.argv[1:4]

with open(netlist) as reader:
    text = reader.read()
module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"views: {netlist} has no module {level}")

declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", module.group(2), re.M)
names = [name.strip() for name in module.group(1).split(",")]
if sorted(name for _, _, name in declarations) != sorted(names):
    sys.exit(f"views: the ports of {level} in {netlist} do not match their declarations")

with open(target, "w") as writer:
    writer.write(f"module {level}_view ({', '.join(names)});\n")
    for direction, width, name in declarations:
        writer.write(f"  {direction} {width or ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    writer.write(f"  {level} u_view (\n    {connections});\nendmodule\n")
print(f"views: wrapper of {level} with {len(names)} ports")

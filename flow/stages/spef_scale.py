# Parasitics of one corner from the flow's extraction, with every capacitance scaled
import os
import sys

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(value):
    return f"{float(value) * scale:.6g}"


nets = 0
in_caps = False
with open(source) as reader, open(target + ".new", "w") as writer:
    for line in reader:
        if line.startswith("*D_NET "):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spef: {source}: unreadable net line: {line.strip()}")
            line = f"*D_NET {fields[1]} {scaled(fields[2])}\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and line.strip():
            # A ground capacitance has one node and a coupling capacitance two, the value last
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"spef: {source}: unreadable capacitance line: {line.strip()}")
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
        writer.write(line)

if nets == 0:
    sys.exit(f"spef: {source} holds no nets")
os.replace(target + ".new", target)
print(f"spef: {target}, {nets} nets, capacitance scaled by {scale}")

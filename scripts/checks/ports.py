#!/usr/bin/env python3
"""Port declarations and chain lengths of one level, for the scan testbench."""
import re
import sys


def module_ports(path, name):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)
    if not start:
        sys.exit(f"ports: no module {name} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        direction, width, names = match.groups()
        for port in names.split(","):
            ports.append((direction, width or "", port.strip()))
    if not ports:
        sys.exit(f"ports: module {name} in {path} declares no ports")
    return ports


def chain_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        sys.exit(f"ports: no chain in {path}")
    return lengths


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("ports.py NETLIST MODULE OUT.svh CHAIN_REPORT [PARTITION_CHAIN_REPORT]")
    netlist, name, out, report = sys.argv[1:5]
    ports = module_ports(netlist, name)
    own = chain_lengths(report)
    inner = chain_lengths(sys.argv[5]) if len(sys.argv) == 6 else {}

    widths = {port: width for _, width, port in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        sys.exit(f"ports: {name} has no scan_in or scan_out")
    chains = 1
    if widths["scan_in"]:
        high, low = (int(v) for v in widths["scan_in"].strip("[]").split(":"))
        chains = abs(high - low) + 1

    # At the top, a chain that its own report lacks runs through a partition, four chains to each
    lengths = []
    for index in range(chains):
        if index in own:
            lengths.append(own[index])
        elif index % 4 in inner:
            lengths.append(inner[index % 4])
        else:
            sys.exit(f"ports: no report gives the length of chain {index}")

    held = {"core_clk", "apb_clk", "scan_en", "scan_mode", "scan_in"}
    with open(out, "w") as svh:
        svh.write(f"`define SCAN_LEVEL {name}\n")
        svh.write(f"localparam int CHAINS = {chains};\n")
        svh.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        for direction, width, port in ports:
            kind = "logic" if direction == "input" else "wire"
            svh.write(f"{kind} {width} {port};\n")
        svh.write("task automatic hold_inputs();\n")
        for direction, width, port in ports:
            if direction != "input" or port in held:
                continue
            value = "'1" if port.endswith("_rst_n") else "'0"
            svh.write(f"  {port} = {value};\n")
        svh.write("endtask\n")
        if "apb_clk" in widths:
            svh.write("always @(core_clk) apb_clk = core_clk;\n")
    print(f"ports: {name}, {chains} chains, lengths {min(lengths)} to {max(lengths)}")


main()

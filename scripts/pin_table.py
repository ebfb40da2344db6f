# Pin tables of the top by interface, as reStructuredText, from its DEF
import re
import sys

LINK_PORTS = ["linkL_rx_data", "linkL_rx_ctrl", "linkL_rx_valid",
              "linkL_tx_data", "linkL_tx_ctrl", "linkL_tx_valid", "linkL_tx_ready"]

INTERFACES = [
    ("Clocks, resets", ["core_clk", "core_rst_n", "apb_clk", "apb_rst_n"]),
    ("Stream in", ["sw_in_data", "sw_in_valid", "sw_in_ready", "sw_in_first", "sw_in_last",
                   "sw_in_half", "sw_in_sof", "sw_in_eof"]),
    ("Stream out", ["sw_out_data", "sw_out_valid", "sw_out_ready", "sw_out_first", "sw_out_last",
                    "sw_out_half", "sw_out_sof", "sw_out_eof", "sw_out_error"]),
    ("APB4", ["apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_pstrb",
              "apb_pprot", "apb_pready", "apb_prdata", "apb_pslverr"]),
    ("Scan", ["scan_en", "scan_mode", "scan_in", "scan_out"]),
    ("Supply", ["VDD", "VSS"]),
]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+)(.*?);", section, re.S):
        name, direction, body = match.groups()
        origin = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        x0, y0 = int(origin.group(1)) / units, int(origin.group(2)) / units
        shapes = []
        for layer, a, b, c, d in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            box = [x0 + int(a) / units, y0 + int(b) / units, x0 + int(c) / units, y0 + int(d) / units]
            shapes.append((layer, box))
        pins[name] = (direction.lower(), shapes)
    return die, pins


def edge_of(box, die):
    x_low, y_low, x_high, y_high = die
    if box[1] <= y_low + 1.0:
        return "south"
    if box[3] >= y_high - 1.0:
        return "north"
    if box[0] <= x_low + 1.0:
        return "west"
    if box[2] >= x_high - 1.0:
        return "east"
    return "inside"


def summary(names, pins, die):
    direction = pins[names[0]][0]
    layers = sorted({layer for name in names for layer, _ in pins[name][1]})
    boxes = [box for name in names for _, box in pins[name][1]]
    edges = sorted({edge_of(box, die) for box in boxes})
    if edges in (["north"], ["south"]):
        centres = [(box[0] + box[2]) / 2 for box in boxes]
    else:
        centres = [(box[1] + box[3]) / 2 for box in boxes]
    low, high = min(centres), max(centres)
    place = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
    return direction, ", ".join(layers), ", ".join(edges), place, len(boxes)


def bus_bits(bus, pins):
    bits = [name for name in pins if name == bus or re.fullmatch(re.escape(bus) + r"\[\d+\]", name)]
    return sorted(bits, key=lambda name: int(re.search(r"(\d+)\]$", name).group(1)) if name.endswith("]") else 0)


def port_name(bus, width):
    return f"``{bus}[{width - 1}:0]``" if width > 1 else f"``{bus}``"


def die_rows(die, pins):
    for interface, buses in INTERFACES:
        first = True
        for bus in buses:
            names = bus_bits(bus, pins)
            if not names:
                continue
            direction, layers, edge, place, count = summary(names, pins, die)
            if bus in ("VDD", "VSS"):
                edge = "across the core"
                place = f"{count} straps, y {place}"
            yield [interface if first else "", port_name(bus, len(names)), direction, edge, layers, place]
            first = False

    # Ports that no interface names still go in the table
    listed = {name for _, buses in INTERFACES for bus in buses for name in bus_bits(bus, pins)}
    listed |= {name for bus in LINK_PORTS for link in range(4) for name in bus_bits(bus.replace("linkL", f"link{link}"), pins)}
    for name in sorted(set(pins) - listed):
        direction, layers, edge, place, _ = summary([name], pins, die)
        yield ["Other", f"``{name}``", direction, edge, layers, place]


def link_rows(die, pins):
    for bus in LINK_PORTS:
        cells = []
        for link in range(4):
            names = bus_bits(bus.replace("linkL", f"link{link}"), pins)
            direction, layers, edge, place, _ = summary(names, pins, die)
            cells.append(place)
        yield [port_name(bus, len(names)), direction, edge, layers] + cells


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/tpg/final.def"
    die, pins = read_pins(path)
    header = ["Interface", "Port", "Dir", "Edge", "Layer", "Pin centres along the edge (um)"]
    print(table(header, list(die_rows(die, pins))))
    print()
    header = ["Port", "Dir", "Edge", "Layer"] + [f"Link {link} (x, um)" for link in range(4)]
    print(table(header, list(link_rows(die, pins))))


if __name__ == "__main__":
    main()

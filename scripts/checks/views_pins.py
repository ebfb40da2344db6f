# Pins of one level's views: LEF against the GDS's pin shapes and labels, the netlists' ports and the Liberty cells
import os
import re
import sys

import klayout.db as db

level, views = sys.argv[1], sys.argv[2]
corners = ["slow", "typical", "fast"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 20:
        print(f"views: {level}: {text}")


# Layer map of the flow's GDS: pin shapes and pin labels of each LEF layer
pin_layers = {}
label_layers = {}
with open(os.path.join(platform, "sg13g2.map")) as reader:
    for line in reader:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose.split("/")[0]] = (int(number), int(datatype))

# LEF: each pin's direction, use and rectangles by layer
lef_pins = {}
macro = None
pin = None
layer = None
with open(os.path.join(views, level + ".lef")) as reader:
    for number, line in enumerate(reader, 1):
        fields = line.replace(";", " ; ").split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            macro = fields[1]
        elif keyword == "PIN" and macro:
            pin = fields[1]
            lef_pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "END" and pin and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif pin and keyword == "DIRECTION":
            lef_pins[pin]["direction"] = fields[1]
        elif pin and keyword == "USE":
            lef_pins[pin]["use"] = fields[1]
        elif pin and keyword == "LAYER":
            layer = fields[1]
        elif pin and keyword == "RECT":
            values = [value for value in fields[1:] if value != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                sys.exit(f"views: {level}.lef:{number}: unreadable rectangle")
            lef_pins[pin]["shapes"].append((layer, [float(value) for value in values]))
        elif pin and keyword in ("POLYGON", "VIA"):
            sys.exit(f"views: {level}.lef:{number}: {keyword} in a pin port is not read by this check")
if macro != level:
    fault(f"the LEF's macro is {macro}")
signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = set(lef_pins) - signals

# GDS: one top cell of the level's name, no cell left undefined, and its own pin shapes and labels
layout = db.Layout()
layout.read(os.path.join(views, level + ".gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fault(f"the GDS's top cells are {tops}")
top = layout.cell(level)
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fault(f"cells used but not drawn in the GDS: {' '.join(sorted(ghosts))}")
unit = layout.dbu

labels = {}
label_count = 0
for name, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or top is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(name, []).append((shape.text_string, shape.text_pos))
        label_count += 1
label_names = {text for entries in labels.values() for text, _ in entries}

# Each LEF rectangle lies on a pin shape of its layer, and a label of the pin's own name lies on
# one of those shapes. A supply's stripes join below their layer, so one label names them all.
checked = 0
for name, pin in sorted(lef_pins.items()):
    if not pin["shapes"]:
        fault(f"LEF pin {name} has no shapes")
    named = False
    for layer_name, (x0, y0, x1, y1) in pin["shapes"]:
        checked += 1
        if layer_name not in pin_layers:
            fault(f"LEF pin {name} is on {layer_name}, which has no pin layer in the GDS map")
            continue
        index = layout.find_layer(*pin_layers[layer_name])
        box = db.Region(db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit)))
        covering = db.Region() if index is None else db.Region(top.shapes(index)).interacting(box)
        if not (box - covering).is_empty():
            fault(f"LEF pin {name} on {layer_name} at {x0} {y0} {x1} {y1} lies on no GDS pin shape")
            continue
        for text, position in labels.get(layer_name, []):
            if text == name and covering.interacting(db.Region(db.Box(position, position).enlarged(1, 1))).count():
                named = True
    if pin["shapes"] and not named:
        fault(f"LEF pin {name} lies on no GDS pin shape with the label {name}")
for text in sorted(label_names - set(lef_pins)):
    fault(f"GDS label {text} names no LEF pin")


# Netlists: ports of the level's module, bits of a bus one by one
def ports(path):
    found = {}
    with open(path) as reader:
        text = reader.read()
    body = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"views: {path} has no module {level}")
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body.group(1), re.M):
        for port in names.replace(",", " ").split():
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    found[f"{port}[{bit}]"] = direction
            else:
                found[port] = direction
    return found


lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
timing_ports = ports(os.path.join(views, level + ".v"))
power_ports = ports(os.path.join(views, level + "_power.v"))
for name in sorted(signals ^ set(timing_ports)):
    fault(f"{name} is {'a LEF pin without a port' if name in signals else 'a port without a LEF pin'} in {level}.v")
for name in sorted(set(lef_pins) ^ set(power_ports)):
    fault(f"{name} is {'a LEF pin without a port' if name in lef_pins else 'a port without a LEF pin'} in {level}_power.v")
for name in sorted(signals & set(timing_ports)):
    if lef_direction.get(lef_pins[name]["direction"]) != timing_ports[name]:
        fault(f"{name} is {lef_pins[name]['direction']} in the LEF and {timing_ports[name]} in {level}.v")

# Liberty: the level's cell with the LEF's signal pins and supplies at each corner
for corner in corners:
    with open(os.path.join(views, f"{level}_{corner}.lib")) as reader:
        text = reader.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [level]:
        fault(f"{level}_{corner}.lib holds the cells {cells}")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    power = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    for name in sorted(signals ^ pins):
        fault(f"{name} is {'a LEF pin without a Liberty pin' if name in signals else 'a Liberty pin without a LEF pin'} at {corner}")
    for name in sorted(supplies ^ power):
        fault(f"supply {name} is in only one of the LEF and {level}_{corner}.lib")

layers = {}
for pin in lef_pins.values():
    for layer_name, _ in pin["shapes"]:
        layers[layer_name] = layers.get(layer_name, 0) + 1
summary = ", ".join(f"{count} on {name}" for name, count in sorted(layers.items()))
print(f"views: {level}: {len(signals)} signal and {len(supplies)} supply pins, {checked} LEF rectangles ({summary}), "
      f"{label_count} GDS pin labels, {len(timing_ports)} and {len(power_ports)} netlist ports: {len(faults)} faults")
sys.exit(1 if faults else 0)

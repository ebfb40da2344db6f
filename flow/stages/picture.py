# Layout picture of a placed or routed level: macros, standard cells by unit, signal pins and the clock trunk
import fnmatch
import os
import re

import klayout.db as db
import klayout.lay as lay

level = os.environ["FLOW_LEVEL"]
flow_dir = os.environ["FLOW_DIR"]
macros = os.environ.get("FLOW_MACROS", "").split()
srams = os.environ.get("FLOW_SRAMS", "").split()
blocks = os.environ.get("FLOW_BLOCKS", "").split()
block_dir = os.environ.get("FLOW_BLOCK_DIR", "")
block_layout = os.environ.get("FLOW_BLOCK_LAYOUT", "")
output = os.environ["FLOW_PICTURE_OUT"]
long_side = int(os.environ.get("FLOW_PICTURE_PIXELS", "900"))
layout_def = os.environ.get("FLOW_PICTURE_DEF", "7_place.def")
clock_nets = os.environ.get("FLOW_PICTURE_CLOCK", "").split()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, name + ".lef") for name in srams]
lef_files += [os.path.abspath(os.path.join(block_dir, name + ".lef")) for name in blocks]

# Unit colours, in the order of each level's data flow. Cells outside a unit are grey.
unit_colours = {
    "u_rx_decode": 0xd62728, "u_rx_crc": 0xff7f0e, "u_credit": 0xbcbd22,
    "u_rx_write": 0x2ca02c, "u_desc": 0x17becf, "u_rx_read": 0x1f77b4,
    "u_tx_write": 0x9467bd, "u_tx_frame": 0xe377c2,
    "u_dist": 0x2ca02c, "u_merge": 0x1f77b4, "u_skew": 0xff7f0e,
    "u_timebase": 0xd62728, "u_regs": 0x9467bd, "u_apb": 0xe377c2,
}
other_colour = 0x9a9a9a
inner_colour = 0xb8c4d6
inner_macro_colour = 0xe0cf8a
macro_colour = 0xf2e6b8
frame_colour = 0x404040
pin_colour = 0x000000
clock_colour = 0xb00000


# Macro sizes from the LEF files, since the DEF reader gives the cells no outline
def macro_sizes(files):
    sizes = {}
    name = None
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, routing=False):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.instance_property_name = "name"
    config.pin_property_name = "name"
    config.net_property_name = "net"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (20/0)"
    config.produce_pins = True
    for setting in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_obstructions",
                    "produce_blockages", "produce_lef_pins", "produce_regions", "produce_fills", "produce_labels",
                    "produce_lef_labels"):
        setattr(config, setting, False)
    config.produce_routing = routing
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


sizes = macro_sizes(lef_files)
source = read_def(os.path.join(flow_dir, layout_def))
top = source.top_cell()


# Placed instances of a layout: (name, master, box in um), vias left out
def placed(layout):
    cell = layout.top_cell()
    for inst in cell.each_inst():
        name = inst.property("name")
        master = inst.cell.name
        if name is None or master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
        yield name, master, box


def unit_of(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else None


# Picture layout in um: one layer per colour
picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell(level)
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = picture.layer(len(layers) + 1, 0)
    return layers[colour]


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box.from_dbox(box * (1 / picture.dbu)))
    return region


die = top.dbbox()
pixel = max(die.width(), die.height()) / long_side

# Cells of each unit, closed over gaps of up to four pixels so that every unit reads as one area
cells = {}
macro_boxes = []
block_boxes = []
labels = []
for name, master, box in placed(source):
    if master in macros:
        macro_boxes.append(box)
        labels.append((name, box.center()))
    elif master in blocks:
        block_boxes.append(box)
        labels.append((name, box.center()))
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.setdefault(unit_of(name), []).append(box)

grow = int(2 * pixel / picture.dbu)
for unit, boxes in sorted(cells.items(), key=lambda item: item[0] or ""):
    colour = unit_colours.get(unit, other_colour)
    region = region_of(boxes).sized(grow).sized(-grow)
    canvas.shapes(layer_for(colour)).insert(region)
    if unit in unit_colours:
        middle = len(boxes) // 2
        x = sorted(box.center().x for box in boxes)[middle]
        y = sorted(box.center().y for box in boxes)[middle]
        labels.append((unit, db.DPoint(x, y)))

# A partition shows its placed contents, in one colour under its own macros
if block_layout:
    inner = read_def(block_layout)
    inner_cells = db.Region()
    inner_macros = db.Region()
    contents = list(placed(inner))
    for name, master, box in placed(source):
        if master not in blocks:
            continue
        shift = db.DCplxTrans(box.left, box.bottom)
        for _, inner_master, inner_box in contents:
            target = inner_macros if inner_master in srams else inner_cells
            target.insert(db.Box.from_dbox(inner_box.transformed(shift) * (1 / picture.dbu)))
    canvas.shapes(layer_for(inner_colour)).insert(inner_cells.sized(grow).sized(-grow))
    canvas.shapes(layer_for(inner_macro_colour)).insert(inner_macros)

canvas.shapes(layer_for(macro_colour)).insert(region_of(macro_boxes))

# A routed level shows its clock trunk and branches, their wires widened to be seen
if clock_nets:
    routed = read_def(os.path.join(flow_dir, layout_def), routing=True)
    trunk = db.Region()
    scale = routed.dbu / picture.dbu
    for index in routed.layer_indexes():
        for shape in routed.top_cell().shapes(index).each():
            net = shape.property("net")
            if net and any(fnmatch.fnmatchcase(net, pattern) for pattern in clock_nets):
                trunk.insert(shape.bbox().transformed(db.ICplxTrans(scale)))
    canvas.shapes(layer_for(clock_colour)).insert(trunk.sized(grow))
frames = layer_for(frame_colour)
canvas.shapes(frames).insert(region_of(block_boxes))

# Signal pins, drawn a few pixels wide to be seen
pin_half = 1.5 * pixel
for index in source.layer_indexes():
    if not source.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        if shape.property("name") in ("VDD", "VSS"):
            continue
        centre = shape.dbbox().center()
        box = db.DBox(centre.x - pin_half, centre.y - pin_half, centre.x + pin_half, centre.y + pin_half)
        canvas.shapes(layer_for(pin_colour)).insert(db.Box.from_dbox(box * (1 / picture.dbu)))

canvas.shapes(frames).insert(db.Box.from_dbox(die * (1 / picture.dbu)))

# Names go with the pins on the last layer, which is drawn over the others
names = layer_for(pin_colour)
for text, centre in labels:
    reach = (4 * len(text) + 4) * pixel
    centre = db.DPoint(min(max(centre.x, die.left + reach), die.right - reach), centre.y)
    label = db.Text(text, db.Trans(db.Point.from_dpoint(centre * (1 / picture.dbu))))
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    canvas.shapes(names).insert(label)

# Drawing: filled layers without frames, the die as a frame only, unit names as text
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = level
for colour, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (picture.get_info(layer).layer)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 1
    if layer == frames:
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 2 * pixel
area = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
width = round(area.width() / pixel)
height = round(area.height() / pixel)
view.save_image_with_options(output, width, height, 1, 1, 0, area, False)

# GDS of a routed level: the DEF's wires and pins, with the cells and macros from the kit's GDS
import os
import sys

import klayout.db as db

level = os.environ["FLOW_LEVEL"]
flow_dir = os.environ["FLOW_DIR"]
macros = os.environ.get("FLOW_MACROS", "").split()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

# A hardened partition comes from its own routed GDS, by its abstract
for block in os.environ.get("FLOW_BLOCKS", "").split():
    lef_files.append(os.path.abspath(os.path.join(os.environ["FLOW_BLOCK_DIR"], block + ".lef")))
    gds_files.append(os.path.abspath(os.path.join(os.environ["FLOW_BLOCK_GDS_DIR"], block, "final.gds")))

# The platform's layer map gives wires and vias datatype 0, pins datatype 2 and their names 25,
# which is what the kit's decks read. Cells come from their GDS, never from their LEF outline.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_all_layers = False
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: top cell is {top.name}, not {level}")

# Every placed master must have drawn shapes, or the merge has lost it
empty = set()
for inst in top.each_inst():
    cell = inst.cell
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.add(cell.name)
if empty:
    sys.exit("gds: masters without layout: " + " ".join(sorted(empty)))

layout.write(os.path.join(flow_dir, "final.gds"))
print(f"gds: {level}, {top.child_instances()} instances, {layout.cells()} cells")

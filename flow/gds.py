import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF and the layouts of its cells into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="GDS file with cell layouts")
parser.add_argument("--top", required=True, help="name of the design")
parser.add_argument("--output", required=True, help="GDS file to write")
args = parser.parse_args()

# the technology's layer map with the LEF files given here, since its own list names files beside the DEF and a via
# whose LEF is not read is dropped with only a warning
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# cells stay empty here and take their layouts from the GDS files
config.macro_resolution_mode = 2
# placement blockages and regions have no mask layer
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} holds no design named {args.top}")

empty_vias = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.is_empty())
if empty_vias:
    sys.exit(f"gds: {len(empty_vias)} vias without shapes, such as {empty_vias[0]}")

# cell layouts, overwriting on a name clash, since the two SRAMs share bit cells of the same name and content
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    layout.read(path, cell_options)

# every used cell drawn
used = set()
for index in top.called_cells():
    used.add(index)
missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# one top cell, without the library cells that the design does not use
top_index = top.cell_index()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_index:
        layout.prune_cell(cell.cell_index(), -1)

# pin shapes copied to drawing, since the DRC deck does not count the pin datatype as metal
pin_datatype = 16
drawing_datatype = 20
routing_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or info.layer not in routing_layers.values():
        continue
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(layout.layer(info.layer, drawing_datatype)).insert(shapes)

layout.write(args.output)
size = os.path.getsize(args.output)
print(f"gds: {args.output}, {len(used)} cells under {args.top}, {copied} pin shapes copied to drawing, {size / 2**20:.1f} MiB")

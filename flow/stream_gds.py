"""GDS stream of the final DEF"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the cells and macros")
parser.add_argument("--picture", help="PNG of the layout")
options = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]

# Load the platform's technology in place
# Every LEF is given by absolute path, because a via whose LEF is not found is
# dropped with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
load_options = technology.load_layout_options
load_options.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
load_options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
load_options.lefdef_config.read_lef_with_def = True

# Read the DEF
print(f"Reading {options.def_file}")
layout = db.Layout()
layout.read(options.def_file, load_options)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"error: the DEF holds no cell {options.top}")

# Replace the LEF views by the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in options.cells:
    print(f"Reading {path}")
    layout.read(path)

# Keep the top cell's tree only
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(options.top)
final_top.copy_tree(top)

# Check for empty and orphan cells
# The SRAM layouts hold a few empty placeholder cells of their own.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is an orphan")
        errors += 1

# Count the top cell's pins, labels and vias
# The kit draws pins on datatype 2 and their labels on datatype 25.
pins = labels = 0
for info in final.layer_infos():
    shapes = final_top.shapes(final.layer(info))
    if info.datatype == 2:
        pins += shapes.size()
    if info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
vias = sum(1 for instance in final_top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"Top cell: {pins} pin shapes, {labels} pin labels, {vias} via instances")
if not pins or not labels or not vias:
    print("error: the top cell lacks pins, labels or vias")
    errors += 1
if errors:
    sys.exit(f"error: {errors} faults in the stream")

final.write(options.gds)
print(f"Wrote {options.gds}")

# Draw a small picture
if options.picture:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(options.gds)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(options.picture, 800, int(800 * final_top.dbbox().height() / final_top.dbbox().width()))
    print(f"Wrote {options.picture}")

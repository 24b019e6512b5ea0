import os
import re
import sys

import pya

# Variables from the command line (klayout -rd): def_file, gds_file, top, lefs, cell_gds.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# TECHNOLOGY
# The LEF files are given with absolute paths, since the technology file would look for them from the DEF's folder
# and a via that it cannot find is only warned about.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top}")

# CELL LAYOUTS
# The abstracts that the DEF reader made for the cells are emptied and filled from the kit's GDS. The vias that it
# generated stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split(","):
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The memory's GDS holds a few bit-cell placeholders without shapes, which are allowed.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = []
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed under {top}")
for error in errors:
    print(f"stream_gds: {error}")
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"stream_gds: {gds_file} written, {sum(1 for _ in stream.each_cell())} cells")

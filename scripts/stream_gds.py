#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# GDS of a routed DEF with the cells' layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=[], help="black boxes, left without a layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ("R", "L", "SL")

# ----------------------------------------------------------------------------
# Reader set-up from the platform's technology
# ----------------------------------------------------------------------------
# LEF paths are given whole, because the technology's own count from the DEF's
# folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in arguments.macros]

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

# The reader builds each cell from its LEF; those drawings give way to the
# cells' layouts. Via cells stay, since the DEF's wires use them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and cell.name not in arguments.macros:
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1

# GDS numbers of the via layers that signal wires use
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
missing = []
for name, number in via_layers.items():
    index = result.find_layer(number, 0)
    if index is None or result_top.begin_shapes_rec(index).at_end():
        missing.append(name)
if missing:
    print(f"stream_gds: no shapes on {' '.join(missing)}")
    errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")

# No time stamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(arguments.out, save)
cells = sum(1 for _ in result.each_cell())
print(f"stream_gds: {arguments.out} written, {cells} cells, black boxes: {' '.join(arguments.macros) or 'none'}")

#!/usr/bin/env python3
# ============================================================================
# gds.py
# nzega_chn GDS merge with the partition's layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"),
                    help="hardened block: its name, abstract and layout")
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
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in arguments.macros] + \
    [os.path.abspath(lef) for _, lef, _ in arguments.block]

# ----------------------------------------------------------------------------
# Routed design and cell layouts
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# The reader draws each cell from its LEF; those drawings give way to the
# cells' layouts. Via cells stay, since the DEF's wires use them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# A block's own layout replaces its abstract. Its standard cells and vias
# are the ones already read, so cells of those names in its file are
# skipped, and the block's cell comes in under its own name once the
# abstract's placeholder is out of the way.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name, _, gds in arguments.block:
    placeholder = layout.cell(name)
    if placeholder is None:
        sys.exit(f"gds: the design holds no instance of {name}")
    placeholder.name = f"{name}_abstract"
    layout.read(gds, skip)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"gds: {gds} holds no layout of {name}")
    replaced = 0
    for instance in top.each_inst():
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = block.cell_index()
            replaced += 1
    if placeholder.parent_cells():
        sys.exit(f"gds: {name} is placed below the top, which this merge does not handle")
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: {replaced} instances of {name} take its layout from {gds}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

errors = 0
names = set()
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    base = cell.name.split("$")[0]
    if base in names or cell.name != base:
        print(f"gds: cell {cell.name} comes twice")
        errors += 1
    names.add(base)
    if cell.is_empty() and cell.name not in arguments.macros:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1

# GDS numbers of the via layers that the top's signal wires use
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
missing = []
for name, number in via_layers.items():
    index = result.find_layer(number, 0)
    if index is None or result_top.begin_shapes_rec(index).at_end():
        missing.append(name)
if missing:
    print(f"gds: no shapes on {' '.join(missing)}")
    errors += 1

# Every instance of the design, black boxes too, is in the result
placed = {}
for instance in result_top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
for name in arguments.macros + [name for name, _, _ in arguments.block]:
    expected = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
    if placed.get(name, 0) != expected:
        print(f"gds: {placed.get(name, 0)} instances of {name} in the result, {expected} in the design")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")

result.write(arguments.out)
cells = sum(1 for _ in result.each_cell())
print(f"gds: {arguments.out} written, {cells} cells, black boxes: {' '.join(arguments.macros) or 'none'}")

#!/usr/bin/env python3
# ============================================================================
# base_compare.py
# Base layers and instance list of a changed layout against its base
# ============================================================================
# A metal-only change keeps every base mask: the kit's layers below M1, V0
# and the threshold-voltage layers included, and every instance's master,
# origin and orientation, taps, fill and spares alike. This check compares a
# changed layout with its base in two ways:
#
# * The GDS: an XOR of every base layer of the flattened top cell. The base
#   layers are taken by name from the kit's layer map, read at run time from
#   the layer properties file that the kit's KLayout technology names.
#   Every layer name of the map must be in one of the classes below, so a
#   layer that the kit adds is not left out unseen. The top's GDS holds the
#   partition as a cell, which the flattening takes in at each of its
#   places, so the top's XOR covers the partitions as the top places them;
#   the partition's own GDS is compared by running the check on it too.
#   The XOR is tiled and runs on at most 4 threads.
# * The DEF: the COMPONENTS section, every standard-cell, block and macro
#   instance with its master, origin and orientation. Added, removed, moved,
#   master changed (a resize or a threshold-voltage swap) and orientation
#   changed are differences; a change of placement status alone is reported
#   and is none.
#
# Prints PASS or FAIL lines and writes report.txt, layers.tsv and
# instances.tsv in --out. Exits 0 on no difference, 1 on a difference and
# 2 when it cannot run.

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

# ----------------------------------------------------------------------------
# Layer classes of the kit's map, by name
# ----------------------------------------------------------------------------
# Base: the front end and middle of line up to V0, the threshold-voltage
# implants, and two markers that no metal-only change may touch: the cells'
# outlines (BOUNDARY, which sees every cell, fill too) and the SRAM rule
# marker. Every purpose that the map lists for a base layer (drawing, pin,
# label, net, blockage) is compared.
BASE_LAYERS = ["well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
               "LIG", "LISD", "SDT", "V0", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY"]
THRESHOLD_LAYERS = ["SLVT", "LVT", "SRAMVT"]
# Not compared: M1 and above, which a metal-only change may redraw, and the
# text and die outline layers
UPPER_LAYERS = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 10)]
OTHER_LAYERS = ["TEXT", "Die", "DIEAREA"]

SHOWN = 20   # differences of each kind named in the report

parser = argparse.ArgumentParser(description="compare the base layers and instances of a layout with its base")
parser.add_argument("--base-gds", required=True)
parser.add_argument("--base-def", required=True)
parser.add_argument("--gds", required=True, help="the changed layout")
parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's DEF")
parser.add_argument("--top", required=True, help="top cell of both GDS files and design of both DEFs")
parser.add_argument("--out", required=True, help="folder of the report")
parser.add_argument("--label", help="name in the PASS and FAIL lines, the top by default")
parser.add_argument("--threads", type=int, default=4, help="XOR threads, 1 to 4")
parser.add_argument("--tile", type=float, default=25.0, help="XOR tile size in um")
parser.add_argument("--technology", help="the kit's KLayout technology file, "
                    "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt by default")
arguments = parser.parse_args()
label = arguments.label or arguments.top
started = time.time()
timings = []
report = []


def cannot(text):
    print(f"FAIL base compare {label}: cannot run, {text}")
    if os.path.isdir(arguments.out):
        with open(os.path.join(arguments.out, "report.txt"), "w") as out:
            out.write("\n".join(report + [f"FAIL base compare {label}: cannot run, {text}", ""]))
    sys.exit(2)


def lap(name, since):
    timings.append((name, time.time() - since))
    return time.time()


if not 1 <= arguments.threads <= 4:
    cannot(f"--threads {arguments.threads}, the XOR runs on 1 to 4 threads")
if arguments.tile <= 0:
    cannot(f"--tile {arguments.tile}, the tile size must be positive")
os.makedirs(arguments.out, exist_ok=True)
for path in (arguments.base_gds, arguments.base_def, arguments.gds, arguments.def_file):
    if not os.path.isfile(path):
        cannot(f"missing {path}")
    if os.path.getsize(path) == 0:
        cannot(f"{path} is empty")

try:
    import klayout.db as db
except ImportError:
    cannot(f"{sys.executable} has no klayout module, run the check with $PYTHON_EXE")

# ----------------------------------------------------------------------------
# The kit's layer map
# ----------------------------------------------------------------------------
technology_file = arguments.technology
if technology_file is None:
    if not os.environ.get("FLOW_HOME"):
        cannot("FLOW_HOME is not set, so the kit's layer map cannot be found")
    technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
if not os.path.isfile(technology_file):
    cannot(f"missing the kit's technology {technology_file}")
try:
    technology = ElementTree.parse(technology_file).getroot()
except ElementTree.ParseError as error:
    cannot(f"the kit's technology {technology_file} is not read: {error}")
properties_name = (technology.findtext("layer-properties_file") or "").strip()
if not properties_name:
    cannot(f"{technology_file} names no layer properties file")
layer_map_file = os.path.join(os.path.dirname(technology_file), properties_name)
if not os.path.isfile(layer_map_file):
    cannot(f"missing the kit's layer map {layer_map_file}, which {technology_file} names")
try:
    layer_map = ElementTree.parse(layer_map_file).getroot()
except ElementTree.ParseError as error:
    cannot(f"the kit's layer map {layer_map_file} is not read: {error}")

# Each entry is named "LAYER / DATATYPE  NAME PURPOSE" and has the source
# "LAYER/DATATYPE@1" that the GDS carries. An entry left without a name
# takes the one that the technology's DEF reader map gives its numbers.
reader_names = {}
for reader_map in technology.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", reader_map.text or ""):
        reader_names.setdefault((int(layer), int(datatype)), name)
entries = []
for properties in layer_map.iter("properties"):
    name = (properties.findtext("name") or "").strip()
    source = (properties.findtext("source") or "").strip()
    if not name and not source:
        continue
    sourced = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
    if not name and sourced and (int(sourced.group(1)), int(sourced.group(2))) in reader_names:
        name = f"{sourced.group(1)} / {sourced.group(2)} " \
               f"{reader_names[int(sourced.group(1)), int(sourced.group(2))]} (DEF reader map)"
    named = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)", name)
    if not named or not sourced:
        cannot(f"entry '{name}' of {layer_map_file} with source '{source}' is not understood")
    numbers = (int(sourced.group(1)), int(sourced.group(2)))
    if numbers != (int(named.group(1)), int(named.group(2))):
        cannot(f"entry '{name}' of {layer_map_file} has the source {source}")
    entries.append({"name": named.group(3), "purpose": named.group(4).strip() or "-",
                    "layer": numbers[0], "datatype": numbers[1]})
if not entries:
    cannot(f"{layer_map_file} holds no layer")

known = {entry["name"].lower() for entry in entries}
missing = [name for name in BASE_LAYERS if name.lower() not in known]
if missing:
    cannot(f"base layer {' '.join(missing)} not found in the kit's layer map {layer_map_file}")
classes = {name.lower(): "base" for name in BASE_LAYERS}
classes.update({name.lower(): "upper" for name in UPPER_LAYERS})
classes.update({name.lower(): "other" for name in OTHER_LAYERS})
unclassed = sorted({entry["name"] for entry in entries if entry["name"].lower() not in classes})
if unclassed:
    cannot(f"layer {' '.join(unclassed)} of the kit's layer map is in no class of this check")
base_entries = [entry for entry in entries if classes[entry["name"].lower()] == "base"]
pairs = [(entry["layer"], entry["datatype"]) for entry in base_entries]
if not base_entries:
    cannot("the list of base layers is empty")
if len(set(pairs)) != len(pairs):
    cannot(f"the kit's layer map gives one GDS layer to two base layer entries")
mapped = {(entry["layer"], entry["datatype"]): entry for entry in entries}

report.append(f"Base compare of {label} (top cell {arguments.top})")
report.append("")


def describe(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return f"{path} ({os.path.getsize(path)} bytes, sha256 {digest.hexdigest()[:16]})"


mark = time.time()
report.append(f"  base GDS      {describe(arguments.base_gds)}")
report.append(f"  base DEF      {describe(arguments.base_def)}")
report.append(f"  changed GDS   {describe(arguments.gds)}")
report.append(f"  changed DEF   {describe(arguments.def_file)}")
report.append(f"  layer map     {layer_map_file}, named by {technology_file}")
report.append(f"  base layers   {', '.join(BASE_LAYERS)}: {len(base_entries)} layer/datatype pairs, "
              "every purpose in the map")
mark = lap("file digests", mark)

# ----------------------------------------------------------------------------
# GDS: both layouts, their top cells and flat shape counts
# ----------------------------------------------------------------------------
layouts = {}
for side, path in (("base", arguments.base_gds), ("changed", arguments.gds)):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot(f"{path} is not read: {str(error).splitlines()[0]}")
    top = layout.cell(arguments.top)
    if top is None:
        cannot(f"{path} holds no cell {arguments.top}")
    layouts[side] = (layout, top)
mark = lap("GDS read", mark)
if abs(layouts["base"][0].dbu - layouts["changed"][0].dbu) > 1e-12:
    cannot(f"the database units differ: {layouts['base'][0].dbu} um in the base, "
           f"{layouts['changed'][0].dbu} um in the changed layout")
dbu = layouts["base"][0].dbu


def multiplicity(layout, top):
    """How often each cell below the top is placed in the flattened top"""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.size()
    return count


flat = {}
for side, (layout, top) in layouts.items():
    count = multiplicity(layout, top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())
        flat[side, info.layer, info.datatype] = shapes
mark = lap("flat shape counts", mark)

if not any(flat.get(("base",) + pair, 0) for pair in pairs):
    cannot(f"the base {arguments.base_gds} has no shape on any base layer below {arguments.top}")

# ----------------------------------------------------------------------------
# XOR of each base layer, tiled
# ----------------------------------------------------------------------------
processor = db.TilingProcessor()
processor.threads = arguments.threads
processor.tile_size(arguments.tile, arguments.tile)
processor.dbu = dbu
outputs = {pair: db.Region() for pair in pairs}
script = []
for number, pair in enumerate(pairs):
    # A layer without shapes on either side has an empty XOR
    if not flat.get(("base",) + pair, 0) and not flat.get(("changed",) + pair, 0):
        continue
    for side, name in (("base", f"a{number}"), ("changed", f"b{number}")):
        layout, top = layouts[side]
        index = layout.find_layer(*pair)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    processor.output(f"o{number}", outputs[pair])
    script.append(f"_output(o{number}, a{number} ^ b{number}, true);")
processor.queue(" ".join(script))
processor.execute(f"base layer XOR of {label}")
mark = lap(f"XOR, {len(script)} layers with shapes, {arguments.threads} threads, tiles of {arguments.tile:g} um", mark)

rows = []
for entry in base_entries:
    pair = (entry["layer"], entry["datatype"])
    difference = outputs[pair].merged()
    places = []
    for polygon in difference.each():
        box = polygon.bbox()
        places.append(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f})-({box.right * dbu:.3f} {box.top * dbu:.3f})")
        if len(places) == 3:
            break
    rows.append({"name": entry["name"], "purpose": entry["purpose"], "pair": pair,
                 "base": flat.get(("base",) + pair, 0), "changed": flat.get(("changed",) + pair, 0),
                 "count": difference.count(), "area": difference.area() * dbu * dbu, "places": places})
mark = lap("XOR merge and count", mark)

# ----------------------------------------------------------------------------
# DEF: the COMPONENTS section
# ----------------------------------------------------------------------------
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_components(path):
    """Instance name to (master, origin, orientation, status), and the units"""
    components = {}
    units = design = declared = None
    inside = False
    statement = []
    first_line = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = stripped.split()[3]
                elif stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif re.match(r"COMPONENTS\s", stripped):
                    match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", stripped)
                    if not match:
                        cannot(f"line {number} of {path} is not understood: {stripped[:120]}")
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                if statement:
                    cannot(f"the component at line {first_line} of {path} has no end")
                break
            if not stripped or stripped.startswith("#"):
                continue
            if not statement:
                first_line = number
            statement += stripped.split()
            if statement[-1] != ";":
                if stripped.endswith(";"):
                    statement[-1] = statement[-1][:-1]
                    statement.append(";")
                else:
                    continue
            tokens, statement = statement[:-1], []
            where = f"line {first_line} of {path}"
            if len(tokens) < 3 or tokens[0] != "-":
                cannot(f"{where} is not understood: {' '.join(tokens)[:120]}")
            name, master = tokens[1], tokens[2]
            origin = orientation = None
            status = "UNPLACED"
            position = 3
            while position < len(tokens):
                if tokens[position] != "+" or position + 1 >= len(tokens):
                    cannot(f"{where} is not understood at '{' '.join(tokens[position:position + 4])}'")
                keyword = tokens[position + 1]
                rest = tokens[position + 2:]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if len(rest) < 5 or rest[0] != "(" or rest[3] != ")" or rest[4] not in ORIENTATIONS \
                            or not re.fullmatch(r"-?\d+", rest[1]) or not re.fullmatch(r"-?\d+", rest[2]):
                        cannot(f"{where} has a placement that is not understood: {' '.join(rest[:5])}")
                    status, origin, orientation = keyword, (int(rest[1]), int(rest[2])), rest[4]
                    position += 7
                elif keyword == "UNPLACED":
                    position += 2
                elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and rest:
                    position += 3
                elif keyword == "HALO":
                    skip = 5 if rest[:1] == ["SOFT"] else 4
                    position += 2 + skip
                elif keyword == "ROUTEHALO":
                    position += 5
                elif keyword == "PROPERTY":
                    position += 2
                    while position < len(tokens) and tokens[position] != "+":
                        position += 1
                else:
                    cannot(f"{where} has the keyword '{keyword}', which this check does not read")
            if position != len(tokens):
                cannot(f"{where} ends early: {' '.join(tokens)[:120]}")
            if name in components:
                cannot(f"{where} names {name} a second time")
            components[name] = (master, origin, orientation, status)
    if declared is None:
        cannot(f"{path} has no COMPONENTS section")
    if not inside or statement:
        cannot(f"{path} has no END COMPONENTS")
    if len(components) != declared:
        cannot(f"{path} declares {declared} components and lists {len(components)}")
    if units is None:
        cannot(f"{path} states no UNITS DISTANCE MICRONS")
    if design != arguments.top:
        cannot(f"{path} is the design {design}, not {arguments.top}")
    return components, units


base_components, base_units = read_components(arguments.base_def)
components, units = read_components(arguments.def_file)
if base_units != units:
    cannot(f"the DEF units differ: {base_units} in the base, {units} in the changed layout")
if not base_components:
    cannot(f"{arguments.base_def} lists no component")
mark = lap("DEF read", mark)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def kind_of(master):
    if not VT_SUFFIX.search(master):
        return "block or macro"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    return "standard cell"


def position(origin):
    return "unplaced" if origin is None else f"({int(origin[0]) / float(units):.3f} {int(origin[1]) / float(units):.3f})"


differences = {kind: [] for kind in ("added", "removed", "moved", "master changed", "orientation changed")}
status_changes = []
for name in sorted(set(base_components) | set(components)):
    before, after = base_components.get(name), components.get(name)
    if before is None:
        differences["added"].append((name, f"{after[0]} at {position(after[1])} {after[2]}"))
        continue
    if after is None:
        differences["removed"].append((name, f"{before[0]} at {position(before[1])} {before[2]}"))
        continue
    if before[1] != after[1]:
        differences["moved"].append((name, f"{before[0]} from {position(before[1])} to {position(after[1])}"))
    if before[0] != after[0]:
        same = VT_SUFFIX.sub("", before[0]) == VT_SUFFIX.sub("", after[0])
        differences["master changed"].append(
            (name, f"{before[0]} to {after[0]}{', a threshold-voltage swap' if same else ''}"))
    if before[2] != after[2]:
        differences["orientation changed"].append((name, f"{before[0]} from {before[2]} to {after[2]}"))
    if before[3] != after[3]:
        status_changes.append((name, f"{before[0]} from {before[3]} to {after[3]}"))
mark = lap("instance comparison", mark)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report.append(f"  XOR           flattened top cell {arguments.top}, every cell below it at each of its places; "
              f"tiles of {arguments.tile:g} um, {arguments.threads} threads")
report.append("")
report.append("Base layers compared (XOR polygons after merging; area in um2)")
report.append("")
header = f"  {'layer':<10} {'purpose':<10} {'GDS':>7} {'shapes base':>12} {'shapes changed':>15} {'XOR':>8} {'XOR um2':>12}"
report.append(header)
report.append("  " + "-" * (len(header) - 2))
for row in rows:
    report.append(f"  {row['name']:<10} {row['purpose']:<10} {row['pair'][0]:>3}/{row['pair'][1]:<3} "
                  f"{row['base']:>12} {row['changed']:>15} {row['count']:>8} {row['area']:>12.6f}")
    if row["places"]:
        report.append(f"  {'':<10} first at {', '.join(row['places'])}")
report.append("")
for side in ("base", "changed"):
    upper, unmapped = [], []
    for (where, layer, datatype), shapes in sorted(flat.items()):
        if where != side or not shapes:
            continue
        entry = mapped.get((layer, datatype))
        if entry is None:
            unmapped.append(f"{layer}/{datatype} ({shapes})")
        elif classes[entry["name"].lower()] != "base":
            upper.append(f"{entry['name']} {entry['purpose']} {layer}/{datatype}")
    report.append(f"Not compared in the {side} GDS, M1 and above, text and die outline: "
                  f"{', '.join(upper) or 'none'}")
    report.append(f"Not compared in the {side} GDS, layers not in the kit's map (flat shapes): "
                  f"{', '.join(unmapped) or 'none'}")
empty = [f"{row['name']} {row['purpose']}" for row in rows if not row["base"] and not row["changed"]]
report.append(f"Base layers without shapes on both sides: {', '.join(empty) or 'none'}")
report.append("")

kinds = {}
for master, *_ in base_components.values():
    kinds[kind_of(master)] = kinds.get(kind_of(master), 0) + 1
report.append(f"Instances: {len(base_components)} in the base "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
              f"{len(components)} in the changed layout")
for kind, items in differences.items():
    report.append(f"  {kind:<20} {len(items)}")
report.append(f"  {'status changed':<20} {len(status_changes)} (reported, not a base change)")
for kind, items in list(differences.items()) + [("status changed", status_changes)]:
    for name, text in items[:SHOWN]:
        report.append(f"    {kind}: {name} {text}")
    if len(items) > SHOWN:
        report.append(f"    {kind}: {len(items) - SHOWN} more in instances.tsv")
report.append("")

with open(os.path.join(arguments.out, "layers.tsv"), "w") as out:
    out.write("layer\tpurpose\tgds_layer\tgds_datatype\tshapes_base\tshapes_changed\txor_polygons\txor_um2\n")
    for row in rows:
        out.write(f"{row['name']}\t{row['purpose']}\t{row['pair'][0]}\t{row['pair'][1]}\t{row['base']}\t"
                  f"{row['changed']}\t{row['count']}\t{row['area']:.6f}\n")
with open(os.path.join(arguments.out, "instances.tsv"), "w") as out:
    out.write("kind\tinstance\tdetail\n")
    for kind, items in list(differences.items()) + [("status changed", status_changes)]:
        for name, text in items:
            out.write(f"{kind}\t{name}\t{text}\n")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
lines = []
differing = [row for row in rows if row["count"]]
shapes = sum(row["base"] for row in rows)
if differing:
    named = ", ".join(f"{row['name']} {row['purpose']} {row['pair'][0]}/{row['pair'][1]} {row['count']}"
                      for row in differing)
    lines.append(f"FAIL base layers {label}: {len(differing)} of {len(rows)} base layers differ: {named}")
else:
    lines.append(f"PASS base layers {label}: {len(rows)} base layers, {shapes} shapes of the base, "
                 "0 XOR differences")
found = {kind: len(items) for kind, items in differences.items() if items}
if found:
    named = ", ".join(f"{count} {kind}" for kind, count in found.items())
    first = next(items[0] for items in differences.values() if items)
    lines.append(f"FAIL base instances {label}: {named}; first {first[0]} {first[1]}")
else:
    lines.append(f"PASS base instances {label}: {len(base_components)} instances, none added, removed, moved, "
                 "of another master or turned")
total = time.time() - started
timings.append(("total", total))
report.append("Timings")
for name, seconds in timings:
    report.append(f"  {name:<60} {seconds:8.1f} s")
report.append("")
report += lines
report.append("")
with open(os.path.join(arguments.out, "report.txt"), "w") as out:
    out.write("\n".join(report))
for line in lines:
    print(line)
print(f"base compare {label}: {total:.0f} s, report {os.path.join(arguments.out, 'report.txt')}")
sys.exit(1 if differing or found else 0)

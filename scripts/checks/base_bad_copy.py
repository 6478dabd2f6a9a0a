#!/usr/bin/env python3
# ============================================================================
# base_bad_copy.py
# Faulty copies of a final layout for the base compare check
# ============================================================================
# Each copy changes one standard cell of the level itself, in its DEF and in
# its GDS alike, which no metal-only change may do:
#
#   moved  the cell moved by --sites sites (3 by default) along its row
#   vt     the cell swapped from RVT to its LVT twin (_R to _L)
#
# The cell is the first in the DEF's COMPONENTS, in their order, that is
# neither fill, decap nor tap, of a master that the kit has in both
# threshold voltages (and for vt one in RVT), unless --instance names one.
# The GDS instance is found by the instance name that the stream writes as
# its property 1. Run with $PYTHON_EXE, which has the klayout module.

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="one cell moved or swapped in a copy of a final layout")
parser.add_argument("kind", choices=["moved", "vt"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-gds", required=True)
parser.add_argument("--instance", help="the cell to change, the first fitting one by default")
parser.add_argument("--sites", type=int, default=3, help="sites to move the cell by (moved)")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"base_bad_copy: {text}")


for path in (arguments.def_file, arguments.gds):
    if not os.path.isfile(path):
        fail(f"missing {path}")

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s.*\+\s+(?:PLACED|FIXED)\s+\(\s+)(-?\d+)(\s+)(-?\d+)(\s+\)\s+\S+.*)$")
STANDARD = re.compile(r"^(?!FILLER|DECAP|TAPCELL)(\S+)_ASAP7_75t_(R|L|SL)$")

# ----------------------------------------------------------------------------
# The cell to change, from the DEF
# ----------------------------------------------------------------------------
lines = open(arguments.def_file).read().split("\n")
units = site = None
start = end = None
for number, line in enumerate(lines):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("ROW ") and site is None:
        step = re.search(r"\bSTEP\s+(\d+)\s+\d+", line)
        site = int(step.group(1)) if step else None
    elif re.match(r"COMPONENTS\s", line):
        start = number
    elif line.startswith("END COMPONENTS"):
        end = number
        break
if units is None or site is None or start is None or end is None:
    fail(f"{arguments.def_file} lacks its UNITS, a ROW with a STEP or its COMPONENTS")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} holds no cell {arguments.top}")


def twin(master):
    """The master's LVT twin for a swap, or None"""
    match = STANDARD.match(master)
    return f"{match.group(1)}_ASAP7_75t_L" if match and match.group(2) == "R" else None


chosen = None
for number in range(start + 1, end):
    match = COMPONENT.match(lines[number])
    if not match:
        continue
    name, master = match.group(2), match.group(4)
    if arguments.instance:
        if name == arguments.instance:
            chosen = (number, match)
            break
        continue
    if not STANDARD.match(master) or "\\" in name:
        continue
    if arguments.kind == "vt" and (twin(master) is None or layout.cell(twin(master)) is None):
        continue
    chosen = (number, match)
    break
if chosen is None:
    fail(f"no {'named ' if arguments.instance else ''}cell to change in {arguments.def_file}")
number, match = chosen
name, master = match.group(2), match.group(4)
x, y = int(match.group(6)), int(match.group(8))

# ----------------------------------------------------------------------------
# The change, in the DEF and the GDS
# ----------------------------------------------------------------------------
instance = None
for candidate in top.each_inst():
    if candidate.property(1) == name:
        instance = candidate
        break
if instance is None:
    fail(f"{arguments.gds} has no instance {name} directly in {arguments.top}")
if instance.cell.name != master:
    fail(f"{name} is {master} in the DEF and {instance.cell.name} in the GDS")

if arguments.kind == "moved":
    offset = arguments.sites * site
    lines[number] = match.expand(r"\g<1>\g<2>\g<3>\g<4>\g<5>") + str(x + offset) + \
        match.expand(r"\g<7>\g<8>\g<9>")
    shift = offset / units / layout.dbu
    if abs(shift - round(shift)) > 1e-6:
        fail(f"{arguments.sites} sites of {site} DEF units are no whole number of GDS units")
    instance.transform(db.Trans(db.Vector(round(shift), 0)))
    done = f"moved {name} ({master}) by {arguments.sites} sites, {offset / units:.3f} um, " \
           f"from x {x / units:.3f} to {(x + offset) / units:.3f} um"
else:
    new_master = twin(master)
    if new_master is None:
        fail(f"{name} is {master}, which is no RVT standard cell")
    target = layout.cell(new_master)
    if target is None:
        fail(f"{arguments.gds} holds no cell {new_master}; name an instance whose twin is used")
    lines[number] = match.expand(r"\g<1>\g<2>\g<3>") + new_master + match.expand(r"\g<5>\g<6>\g<7>\g<8>\g<9>")
    instance.cell_index = target.cell_index()
    done = f"swapped {name} from {master} to {new_master}"

os.makedirs(os.path.dirname(os.path.abspath(arguments.out_def)), exist_ok=True)
os.makedirs(os.path.dirname(os.path.abspath(arguments.out_gds)), exist_ok=True)
open(arguments.out_def, "w").write("\n".join(lines))
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out_gds, save)
print(f"base_bad_copy: {done}, in {arguments.out_def} and {arguments.out_gds}")

#!/usr/bin/env python3
# ============================================================================
# sim_files.py
# File list of a check bench, on RTL or netlists
# ============================================================================

import argparse
import json
import os
import re
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")

parser = argparse.ArgumentParser()
parser.add_argument("--design", help="design.json whose RTL files are read")
parser.add_argument("--netlist", nargs="*", default=[], help="gate netlists, taken on the kit's models")
parser.add_argument("--replace", nargs="*", default=[], help="ORIGINAL=COPY pairs for RTL files")
parser.add_argument("--extra", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
files = []
replace = dict(pair.split("=", 1) for pair in arguments.replace)
if arguments.design:
    design = json.load(open(arguments.design))
    files += [replace.get(path, path) for path in design["files"]]
    unused = set(replace) - set(design["files"])
    if unused:
        sys.exit(f"sim_files: FAIL cannot run, {', '.join(sorted(unused))} not in {arguments.design}")

# Netlist copies on the RVT models, whose function is that of every flavour
if arguments.netlist:
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    files += [os.path.join(kit, name) for name in KIT_MODELS]
    folder = os.path.dirname(os.path.abspath(arguments.out))
    for index, path in enumerate(arguments.netlist):
        if not os.path.isfile(path):
            sys.exit(f"sim_files: FAIL cannot run, missing netlist {path}")
        copy = os.path.join(folder, f"rvt{index}_{os.path.basename(path)}")
        open(copy, "w").write(FLAVOUR.sub("_ASAP7_75t_R", open(path).read()))
        files.append(copy)

files += arguments.extra
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"sim_files: FAIL cannot run, missing {path}")
with open(arguments.out, "w") as handle:
    for path in files:
        handle.write(os.path.abspath(path) + "\n")

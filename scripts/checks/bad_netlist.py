#!/usr/bin/env python3
# ============================================================================
# bad_netlist.py
# Netlist copy with one spare wired into the function
# ============================================================================

import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()

# The first XOR gate's A input takes the spare's output
gate = re.search(r"\n XOR2x2_ASAP7_75t_[RLS]+ [^;]*;", text)
if not gate or ".A(" not in gate.group():
    sys.exit(f"bad_netlist: {source} holds no XOR2x2 gate")

if kind == "spare-flop":
    flop = re.search(r"\n SDF\w+ (spare_\d+_flop) \(([^;]*)\);", text)
    output = flop and re.search(r"\.QN\(([^()]+)\)", flop.group(2))
    if not output:
        sys.exit(f"bad_netlist: {source} holds no spare flop with its QN connected")
    net = output.group(1).strip()
    print(f"bad_netlist: {flop.group(1)} QN ({net}) drives the A input of the first XOR2x2 gate")
elif kind == "spare-gate":
    inverter = re.search(r"\n INV\w+ (spare_\d+_inv_\d+) \(\.A\(([^()]+)\)\);", text)
    if not inverter:
        sys.exit(f"bad_netlist: {source} holds no spare inverter with its output open")
    net = "spare_wired_output"
    wired = inverter.group().replace(");", f",\n    .Y({net}));")
    text = text.replace(inverter.group(), wired, 1)
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + f"\n wire {net};" + text[first_wire:]
    print(f"bad_netlist: {inverter.group(1)} output drives the A input of the first XOR2x2 gate")
else:
    sys.exit(f"bad_netlist: unknown kind {kind}")

gate = re.search(r"\n XOR2x2_ASAP7_75t_[RLS]+ [^;]*;", text)
wired_gate = re.sub(r"\.A\([^()]*\)", f".A({net})", gate.group(), count=1)
text = text[:gate.start()] + wired_gate + text[gate.end():]
open(target, "w").write(text)

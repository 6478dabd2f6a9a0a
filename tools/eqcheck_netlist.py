#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py
# Netlist copy without the named output ports
# ============================================================================

import re
import sys

arguments = sys.argv[1:]
lockup_buffers = "--lockup-buffers" in arguments
source, target, *ports = [word for word in arguments if word != "--lockup-buffers"]
text = open(source).read()
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
    # A netlist that declares the port's wire as well only loses the output
    wire = re.compile(r"^\s*wire(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
    if wire.search(text):
        text, found = declaration.subn("", text)
    else:
        text, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if found != 1:
        sys.exit(f"eqcheck_netlist: output {port} declared {found} times")
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.DOTALL)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    names = [name for name in names if name != port]
    text = text[: match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

# Scan lockup latches as buffers, for a job that pairs registers one to one
if lockup_buffers:
    latch = re.compile(r"\bDLLx\d+_ASAP7_75t_\w+ (scan_lockup_\d+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);")
    text, count = latch.subn(lambda m: f"BUFx2_ASAP7_75t_R {m.group(1)} (.A({m.group(2)}),\n    .Y({m.group(3)}));", text)
    if re.search(r"\bD[LH]L\w+ scan_lockup_", text):
        sys.exit("eqcheck_netlist: a scan lockup latch of another form is left")
open(target, "w").write(text)

#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py
# Netlist copy without the named output ports
# ============================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
    text, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if found != 1:
        sys.exit(f"eqcheck_netlist: output {port} declared {found} times")
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.DOTALL)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    names = [name for name in names if name != port]
    text = text[: match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
open(target, "w").write(text)

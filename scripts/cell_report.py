#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell counts and SLVT share of a netlist
# ============================================================================

import collections
import re
import sys

SLVT_LIMIT = 32.0

instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.MULTILINE)
flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")

text = open(sys.argv[1]).read()
cells = collections.Counter()
for match in instance.finditer(text):
    name = match.group(1)
    if name in ("module", "input", "output", "wire", "assign"):
        continue
    cells[name] += 1

standard = {name: count for name, count in cells.items() if flavour.search(name)}
macros = {name: count for name, count in cells.items() if name not in standard}
by_flavour = collections.Counter()
for name, count in standard.items():
    by_flavour[flavour.search(name).group(1)] += count
total = sum(standard.values())
if total == 0:
    sys.exit("cell_report: no standard cells found")

flops = sum(count for name, count in standard.items() if re.match(r"(DFF|SDF)", name))
gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
slvt = 100.0 * by_flavour["SL"] / total

print(f"{'standard cells':<16}{total:>8}")
for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{label:<16}{by_flavour[tag]:>8}{100.0 * by_flavour[tag] / total:>8.1f} %")
print(f"{'flops':<16}{flops:>8}")
print(f"{'clock gates':<16}{gates:>8}")
for name, count in sorted(macros.items()):
    print(f"{name:<16}{count:>8}")
if slvt > SLVT_LIMIT:
    sys.exit(f"cell_report: SLVT share {slvt:.1f} % over {SLVT_LIMIT} %")

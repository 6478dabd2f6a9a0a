#!/usr/bin/env python3
# ============================================================================
# bad_def.py
# Faulty DEF copies for the target checks
# ============================================================================

import re
import sys

kind, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")

# Every standard cell on SLVT
if kind == "slvt":
    out = [re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", line) for line in lines]

# Every buffer, inverter and full adder named as the hold repair names its own
elif kind == "hold":
    renamed = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+((BUF|INV|FA)\S+)", line)
        if inside and match:
            renamed[match.group(1)] = f"hold{900000 + len(renamed)}"
    pin = re.compile(r"\( (\S+) (\S+) \)")
    component = re.compile(r"^(\s*-\s+)(\S+)(\s)")
    out = []
    for line in lines:
        line = component.sub(lambda m: m.group(1) + renamed.get(m.group(2), m.group(2)) + m.group(3), line)
        line = pin.sub(lambda m: f"( {renamed.get(m.group(1), m.group(1))} {m.group(2)} )", line)
        out.append(line)

# Half of the rows removed, so that the core is half as tall
elif kind == "rows":
    rows = [(int(line.split()[4]), index) for index, line in enumerate(lines) if line.startswith("ROW ")]
    rows.sort()
    drop = {index for _, index in rows[len(rows) // 2:]}
    out = [line for index, line in enumerate(lines) if index not in drop]

# Every spare group but the first removed, with the pins of its cells
elif kind == "spares":
    other_groups = re.compile(r"spare_(?!00_)[0-9]{2}_\w+")
    kept = removed = 0
    out = []
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = re.match(r"\s*-\s+(\S+)\s", line)
        if inside and match and other_groups.fullmatch(match.group(1)):
            removed += 1
            continue
        if inside and match and match.group(1).startswith("spare_00_"):
            kept += 1
        out.append(re.sub(r"\( spare_(?!00_)[0-9]{2}_\w+ \S+ \) ?", "", line))
    if not removed or not kept:
        sys.exit(f"bad_def: {source} holds no spare group 00 and others to remove")
    first = next(index for index, line in enumerate(out) if line.startswith("COMPONENTS"))
    count = int(out[first].split()[1]) - removed
    out[first] = f"COMPONENTS {count} ;"

else:
    sys.exit(f"bad_def: unknown kind {kind}")

open(target, "w").write("\n".join(out))

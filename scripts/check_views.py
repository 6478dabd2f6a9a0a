#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Files, GDS, abstract and latency of a level's hand-off
# ============================================================================

import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "fast", "shift")


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins[name.group(1)] = (direction.group(1) if direction else None,
                               frozenset(re.findall(r"\+ LAYER (\w+)", entry)))
    return box, pins


def read_lef(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    body = macro.group(1)
    size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()]
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        pins[name] = (direction.group(1) if direction else None,
                      frozenset(re.findall(r"LAYER (\w+)", pin)))
    return size, pins


def check_files(folder, level, extra):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", "latency.txt",
             "functional.sdc", "budgets.rst"] + [f"{mode}.sdc" for mode in MODES] + [f"{level}_{corner}.lib" for corner in CORNERS] + \
            [f"{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS] + extra
    missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        return f"missing or empty: {', '.join(missing)}"
    return None, f"{len(names)} files present"


def check_lef(folder, level, def_path):
    die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(folder / f"{level}.lef", level)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        faults.append(f"size {size[0]} x {size[1]} um against the die's {width} x {height} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the abstract but not in the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name][0] != lef_pins[name][0]:
            faults.append(f"pin {name} is {def_pins[name][0]} in the layout and {lef_pins[name][0]} in the abstract")
        if not def_pins[name][1] <= lef_pins[name][1]:
            faults.append(f"pin {name} is on {sorted(def_pins[name][1])} in the layout "
                          f"and {sorted(lef_pins[name][1])} in the abstract")
    if faults:
        return "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
    return None, f"{len(lef_pins)} pins with direction and layers as in the layout, {size[0]} x {size[1]} um"


def outside_layers(layout, top, die):
    reach = {}
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            beyond = max(die[0] - box.left, die[1] - box.bottom, box.right - die[2], box.top - die[3])
            if beyond > 0.001:
                name = str(layout.get_info(index))
                reach[name] = max(reach.get(name, 0.0), beyond)
            shapes.next()
    return ", ".join(f"{name} by {beyond * 1000:.0f} nm" for name, beyond in sorted(reach.items()))


def check_gds(folder, level, def_path, block, instances):
    import klayout.db as kdb
    die, _ = read_def(def_path)
    layout = kdb.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {tops}, expected only {level}"
    top = layout.cell(level)
    box = top.dbbox()
    faults = []
    if (box.left < die[0] - 0.001 or box.bottom < die[1] - 0.001 or
            box.right > die[2] + 0.001 or box.top > die[3] + 0.001):
        faults.append(f"shapes reach outside the die, to {box}, on layers {outside_layers(layout, top, die)}")
    if box.width() < 0.99 * (die[2] - die[0]) or box.height() < 0.99 * (die[3] - die[1]):
        faults.append(f"extent {box} covers less than the die {die}")
    figures = f"top cell {level}, extent {box.width():.3f} x {box.height():.3f} um"
    if block:
        index = layout.cell_by_name(block) if layout.has_cell(block) else None
        if index is None:
            faults.append(f"no cell {block}")
        else:
            placed = sum(1 for inst in top.each_inst() if inst.cell_index == index)
            shapes = sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
            if placed != instances:
                faults.append(f"{placed} placements of {block}, expected {instances}")
            if shapes == 0:
                faults.append(f"cell {block} holds no shapes")
            figures += f", {placed} placements of {block} with {shapes} shapes of its own"
    if faults:
        return "; ".join(faults)
    return None, figures


def check_latency(folder):
    rows = {}
    for line in (folder / "latency.txt").read_text().splitlines()[1:]:
        words = line.split()
        if words:
            rows[words[0]] = [float(word) for word in words[1:4]]
    faults = [f"no row for {corner}" for corner in CORNERS if corner not in rows]
    for corner, (low, high, mean) in rows.items():
        if not 0 < low <= mean <= high:
            faults.append(f"{corner} row {low} {high} {mean} is not ordered minimum, mean, maximum")
    if faults:
        return "; ".join(faults)
    return None, ", ".join(f"{corner} {rows[corner][0]:.1f} to {rows[corner][1]:.1f} ps" for corner in CORNERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--block")
    parser.add_argument("--instances", type=int, default=0)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--only", choices=("files", "lef", "gds", "latency"))
    args = parser.parse_args()

    checks = {
        "files": lambda: check_files(args.folder, args.level, args.extra),
        "lef": lambda: check_lef(args.folder, args.level, args.def_path),
        "gds": lambda: check_gds(args.folder, args.level, args.def_path, args.block, args.instances),
        "latency": lambda: check_latency(args.folder),
    }
    failed = 0
    for name, check in checks.items():
        if args.only and name != args.only:
            continue
        try:
            result = check()
        except Exception as error:
            result = f"cannot run, {type(error).__name__}: {error}"
        if isinstance(result, tuple):
            print(f"PASS {args.level} {name}: {result[1]}")
        else:
            print(f"FAIL {args.level} {name}: {result}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Placement picture with the spare groups marked
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROTATED = {"E", "W", "FE", "FW"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, help="crop to the spares in x, this far beyond them (um)")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "macro", "cell", "spare_flop", "spare"], start=1)}

    units = 1000
    spares = 0
    spare_box = db.Box()
    in_components = False
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) * 1000 // units for value in re.findall(r"-?\d+", line)[:4]]
                die = db.Region(db.Box(*numbers))
                top.shapes(layers["die"]).insert(die - die.sized(-500))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"spare picture: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ROTATED:
                    width, height = height, width
                x0 = int(x) * 1000 // units
                y0 = int(y) * 1000 // units
                box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
                if name.startswith("spare_"):
                    # Spares are drawn a micron taller, to stand out at die scale
                    layer = "spare_flop" if name.endswith("_flop") else "spare"
                    box = box.enlarged(0, 500)
                    spare_box += box
                    spares += 1
                elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                elif width > 5 and height > 5:
                    layer = "macro"
                else:
                    layer = "cell"
                top.shapes(layers[layer]).insert(box)
    if not spares:
        sys.exit(f"spare picture: no spare cell in {arguments.def_file}")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x9ab0c8, "cell": 0xc8c8c8, "spare": 0xe0201a, "spare_flop": 0x1a50e0}
    for name in ["die", "macro", "cell", "spare", "spare_flop"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0"
        colour = colours[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    crop = top.bbox()
    if arguments.margin is not None:
        margin = round(arguments.margin * 1000)
        crop = db.Box(spare_box.left - margin, crop.bottom, spare_box.right + margin, crop.top)
    target = crop.to_dtype(layout.dbu)
    height = max(1, round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, target, False)
    print(f"spare picture: {spares} spare cells marked in {arguments.out}")


if __name__ == "__main__":
    main()

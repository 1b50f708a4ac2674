#!/usr/bin/env python3
# ============================================================================
# picture.py : picture of the spare groups in the layout
# ============================================================================

import argparse
import re
import sys

from klayout import db, lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                match = SIZE.match(line)
                if name and match:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=700)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("groups")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "logic", "spare"], 1)}

    units = 1000
    spares = 0
    with open(args.def_file) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"picture: no LEF size for {master}")
                if re.search(r"__(fill|tapvpwrvgnd|decap)", master):
                    continue
                width, height = sizes[master]
                x, y = int(x) * 1000 // units, int(y) * 1000 // units
                box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
                if master.startswith("sky130_sram"):
                    top.shapes(layers["macro"]).insert(box)
                elif name.startswith("spare_"):
                    spares += 1
                    top.shapes(layers["spare"]).insert(box.enlarged(4000, 4000))
                else:
                    top.shapes(layers["logic"]).insert(box)
    if spares == 0:
        sys.exit("picture: no spare cell in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0x000000, "macro": 0x7f7f7f, "logic": 0x9ecae1, "spare": 0xd7301f}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.pixels * box.height() / box.width())
    view.save_image(args.out, args.pixels, height)
    print(f"picture: {spares} spare cells drawn, {args.out}")


if __name__ == "__main__":
    main()

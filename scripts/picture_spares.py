#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_spares.py  -  layout picture with spare cells marked
# ----------------------------------------------------------------------------
"""Draws the block from its DEF components inside the die outline: the SRAM
macros in grey, logic cells faint, every spare cell in blue and the spare
cells that a change uses (eco_cells.txt) in red, each spare enlarged to a
1.5 um mark so that it shows at the picture's scale. Run with a Python that
has the klayout module."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = {line.split()[0] for line in open(args.used) if line.strip()}
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fetch_predictor")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "logic", "spare", "used"])}
    for edge in (db.DBox(die[0], die[1], die[2], die[1] + 0.3), db.DBox(die[0], die[3] - 0.3, die[2], die[3]),
                 db.DBox(die[0], die[1], die[0] + 0.3, die[3]), db.DBox(die[2] - 0.3, die[1], die[2], die[3])):
        top.shapes(layers["die"]).insert(edge)

    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        box = db.DBox(x, y, x + width, y + height)
        if name.startswith("spare_"):
            # enlarged to about 1.5 um so that a group shows as a mark
            centre = box.center()
            mark = db.DBox(centre.x - 0.75, centre.y - 0.75, centre.x + 0.75, centre.y + 0.75)
            top.shapes(layers["used" if name in used else "spare"]).insert(mark)
        elif master.startswith("fake"):
            top.shapes(layers["macro"]).insert(box)
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            top.shapes(layers["logic"]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    colours = {"die": 0x000000, "macro": 0x909090, "logic": 0xd8e8c8, "spare": 0x1f5fd0, "used": 0xe02020}
    for kind, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind)}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {len(used)} used spare cells marked")


if __name__ == "__main__":
    main()

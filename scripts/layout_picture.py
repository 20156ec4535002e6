#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

USAGE = "usage: layout_picture.py BOXES OUTPUT.png (BOXES from layout_boxes.tcl)"
STYLE = {
    "die": (0x000000, False),
    "core": (0x808080, False),
    "blockage": (0xf0c040, True),
    "cell": (0x4a78c8, True),
    "block": (0x9a3fa0, True),
    "pin": (0xd02020, True),
}


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    boxes_path, png_path = sys.argv[1:]
    if not os.path.isfile(boxes_path):
        sys.exit(f"layout_picture: {boxes_path} is missing")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(STYLE)}
    count = 0
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *values = line.split()
            if kind not in layers or len(values) != 4:
                sys.exit(f"layout_picture: cannot read '{line.strip()}'")
            top.shapes(layers[kind]).insert(db.DBox(*map(float, values)))
            count += 1
    if count == 0:
        sys.exit("layout_picture: no boxes")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (colour, filled) in STYLE.items():
        node = lay.LayerProperties()
        node.source_layer = list(STYLE).index(kind)
        node.source_datatype = 0
        node.source_cellview = index
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 2 if kind in ("die", "block") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 700, 700)
    if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
        sys.exit(f"layout_picture: no picture was written to {png_path}")


main()

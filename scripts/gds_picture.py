#!/usr/bin/env python3
import os
import sys

import klayout.lay as lay

USAGE = "usage: gds_picture.py LAYOUT.gds OUTPUT.png [WIDTH [LAYERS]] (LAYERS: GDS layer numbers, comma-separated)"


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(USAGE)
    gds_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) >= 4 else 600
    if not os.path.isfile(gds_path):
        sys.exit(f"gds_picture: {gds_path} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, False)
    view.max_hier()

    # metal only, M1 to M9 of the ASAP7 layer map, unless layers are given
    # (the top's M6 to M9 grid hides its signal wiring)
    metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
    if len(sys.argv) == 5:
        metals = {int(number) for number in sys.argv[4].split(",")}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in metals
        layers.next()

    # the picture keeps the layout's aspect ratio
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    if not os.path.isfile(png_path):
        sys.exit(f"gds_picture: {png_path} was not written")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import os
import sys

import klayout.lay as lay

USAGE = "usage: gds_picture.py LAYOUT.gds OUTPUT.png [WIDTH]"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    gds_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 600
    if not os.path.isfile(gds_path):
        sys.exit(f"gds_picture: {gds_path} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_path, False)
    view.max_hier()
    view.zoom_fit()

    # the picture keeps the layout's aspect ratio
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    if not os.path.isfile(png_path):
        sys.exit(f"gds_picture: {png_path} was not written")


if __name__ == "__main__":
    main()

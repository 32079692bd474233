#!/usr/bin/env python3
"""Layout picture from the GDS"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: draw_gds.py GDS LAYER_PROPERTIES PNG WIDTH")
    gds, properties, png, width = sys.argv[1:]
    width = int(width)

    # Load the layout with the kit's colours and show every level of the hierarchy
    view = lay.LayoutView()
    view.load_layout(gds)
    view.load_layer_props(properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.cellview(0).cell.bbox()
    height = max(1, round(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"wrote {png}: {width} x {height} pixels")


if __name__ == "__main__":
    main()

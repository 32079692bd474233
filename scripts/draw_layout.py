#!/usr/bin/env python3
# Layout picture from cell boxes

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_capture": 0x2f7fd0, "u_fft": 0xd0562f, "u_bin_buffer": 0x8a5fd0, "u_bin_path": 0x2fa35a,
    "u_output": 0xd0a82f, "u_apb": 0x5f6f7f, "u_clk_ctrl": 0x5f6f7f, "u_bist": 0x9f3f8f, "u_tap": 0x3fb0b0,
}
OTHER = 0xa0a0a0
MACRO = 0x303030


def main(boxes_path, picture_path, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("whimbrel_fcc")
    layers = {}

    # Put each unit's cells on a layer of its own
    def layer_for(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    die = None
    for line in open(boxes_path):
        words = line.split()
        if words[0] == "die":
            die = db.DBox(*map(float, words[1:5]))
            top.shapes(layer_for("die")).insert(die)
            continue
        kind, unit = words[0], words[1]
        box = db.DBox(*map(float, words[2:6]))
        name = "macro" if kind == "macro" else (unit if unit in COLOURS else "other")
        top.shapes(layer_for(name)).insert(box)

    # Draw the layers with their colours
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for name, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0@1"
        colour = MACRO if name == "macro" else COLOURS.get(name, OTHER)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name not in ("die",) else 1
        props.transparent = name == "die"
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(10, 10))
    height_px = int(width_px * (die.height() + 20) / (die.width() + 20))
    view.save_image(picture_path, width_px, height_px)
    print(f"picture: {picture_path}, {width_px} x {height_px} pixels, {len(layers)} layers")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1600)

#!/usr/bin/env python3
"""ECO change picture"""

import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

from gds_layer_diff import CompareError, read_layer_map

TOP = "whimbrel_fcc"
CELL_BOUNDARY = (189, 4)
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
COMPARED = [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4]
CELL_FILL, CELL_FRAME = 0xf6f1e4, 0xcfc4aa
METAL2_CONTEXT = 0xd4d4d4
METAL3_CONTEXT = 0xb4b4b4
ADDED_COLOUR = {METAL1: 0x000000, VIA1: 0x000000, METAL2: 0xe00000, METAL3: 0x0040ff, METAL4: 0x00a000}
REMOVED_COLOUR = {VIA1: 0xff9900, METAL2: 0xff9900, METAL3: 0xc000c0}
FILLER_PREFIX = "sg13g2_fill_"
THREADS = 4

# Sizes on the picture, in pixels
MARKER_PX = 7
TEXT_PX = 15
TITLE_PX = 20
SWATCH_PX = (26, 14)
MARGIN_PX = 12


def stop(message):
    print(f"draw_eco: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(TOP)
    if top is None:
        stop(f"{path} has no cell {TOP}")
    return layout, top


def flat_window(layout, top, key, window):
    """Shapes of one layer inside the window, flattened and merged"""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    box = window.to_itype(layout.dbu)
    shapes = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    return shapes.merged()


def placed_cells(layout, top, window):
    """Outlines of the cells placed in the window, fillers left out"""
    index = layout.find_layer(*CELL_BOUNDARY)
    box = window.to_itype(layout.dbu)
    outlines = db.Region()
    for inst in top.each_overlapping_inst(box):
        outline = inst.cell.bbox(index)
        if inst.cell.name.startswith(FILLER_PREFIX) or outline.empty():
            continue
        outlines.insert(outline.transformed(inst.cplx_trans) & box)
    return outlines


def markers(region, size):
    """Shapes smaller than a marker, replaced by a marker-sized square on their centre"""
    result = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        if box.width() >= size or box.height() >= size:
            result.insert(polygon)
        else:
            result.insert(db.Box(box.center(), box.center()).enlarged(size // 2, size // 2))
    return result


def label_shapes(text, x, y, height, dbu):
    generator = db.TextGenerator.default_generator()
    magnification = height / generator.dheight()
    region = generator.text(text, dbu, magnification)
    return region.moved(round(x / dbu), round(y / dbu))


def main():
    if len(sys.argv) not in (10, 11):
        sys.exit("usage: draw_eco.py BASE_GDS ECO_GDS LAYER_PROPERTIES PNG WIDTH X0 Y0 X1 Y1 [TITLE]")
    base_path, eco_path, properties, png = sys.argv[1:5]
    try:
        width = int(sys.argv[5])
        x0, y0, x1, y1 = map(float, sys.argv[6:10])
    except ValueError:
        stop(f"WIDTH must be an integer and the window four numbers in um, got {' '.join(sys.argv[5:10])}")
    if width < 200:
        stop(f"width {width} px is too small for a readable picture")
    if x1 <= x0 or y1 <= y0:
        stop(f"window ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um is empty, give the lower left corner first")
    title = sys.argv[10] if len(sys.argv) == 11 else f"Metal ECO in ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um"

    # Remove an old picture first, so that a failed run leaves none behind
    if os.path.exists(png):
        os.remove(png)

    # Check the layer names
    try:
        names = read_layer_map(properties)
    except CompareError as error:
        stop(str(error))
    missing = [f"{layer}/{datatype}" for layer, datatype in COMPARED + [CELL_BOUNDARY] if (layer, datatype) not in names]
    if missing:
        stop(f"{properties} does not name layers {', '.join(missing)}")

    # Read both layouts
    started = time.time()
    print(f"reading {base_path}")
    base, base_top = read_layout(base_path)
    print(f"reading {eco_path}")
    eco, eco_top = read_layout(eco_path)
    if abs(base.dbu - eco.dbu) > 1e-12:
        stop(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")
    dbu = eco.dbu
    die = eco_top.dbbox()
    if die != base_top.dbbox():
        stop(f"the die differs: {base_top.dbbox()} in the base, {die} in the ECO, so this is not a metal-only change")
    print(f"read both in {time.time() - started:.1f} s, die ({die.left:g}, {die.bottom:g}) to ({die.right:g}, {die.top:g}) um")

    # Clip the window to the die
    requested = db.DBox(x0, y0, x1, y1)
    window = requested & die
    if window.empty() or window.width() <= 0 or window.height() <= 0:
        stop(f"window ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um lies outside the die "
             f"({die.left:g}, {die.bottom:g}) to ({die.right:g}, {die.top:g}) um")
    if window != requested:
        print(f"window clipped to the die: ({window.left:g}, {window.bottom:g}) to ({window.right:g}, {window.top:g}) um")

    # Compare the routing layers in the window
    scale = width / window.width()
    marker = round(MARKER_PX / scale / dbu)
    added, removed, unchanged = {}, {}, {}
    print(f"{'Layer':<14}{'added um2':>12}{'shapes':>8}{'removed um2':>13}{'shapes':>8}")
    for key in COMPARED:
        before = flat_window(base, base_top, key, window)
        after = flat_window(eco, eco_top, key, window)
        added[key] = after - before
        removed[key] = before - after
        unchanged[key] = after & before
        label = f"{names[key].partition('.')[0]} {key[0]}/{key[1]}"
        print(f"{label:<14}{added[key].area() * dbu * dbu:>12.3f}{added[key].count():>8}"
              f"{removed[key].area() * dbu * dbu:>13.3f}{removed[key].count():>8}")
    if all(added[key].is_empty() and removed[key].is_empty() for key in COMPARED):
        print("no change in the window on these layers")

    # Note placed cells that moved, which a metal-only change must not do
    moved = flat_window(eco, eco_top, CELL_BOUNDARY, window) ^ flat_window(base, base_top, CELL_BOUNDARY, window)
    if not moved.is_empty():
        print(f"warning: cell outlines differ in the window, XOR {moved.area() * dbu * dbu:.3f} um2")
    outlines = placed_cells(eco, eco_top, window)
    print(f"placed cells in the window, fillers left out: {outlines.count()}")

    # Add a title strip above the window and a legend strip below it
    pixel = 1 / scale
    title_height = (TITLE_PX + 2 * MARGIN_PX) * pixel
    legend_rows = 2
    legend_height = (legend_rows * (TEXT_PX + MARGIN_PX) + MARGIN_PX) * pixel
    frame = db.DBox(window.left, window.bottom - legend_height, window.right, window.top + title_height)
    height = round(frame.height() * scale)

    # Collect the picture layers, drawn in list order with the last one on top
    canvas = db.Layout()
    canvas.dbu = dbu
    sheet = canvas.create_cell("eco_window")
    entries = []

    def add_entry(name, shapes, colour, pattern, frame_colour=None, line_width=1, legend=True):
        index = canvas.layer(len(entries) + 1, 0, name)
        sheet.shapes(index).insert(shapes)
        entries.append({"name": name, "index": index, "colour": colour, "frame": frame_colour or colour,
                        "pattern": pattern, "width": line_width, "legend": legend and not shapes.is_empty()})

    def gather(regions, keys):
        result = db.Region()
        for key in keys:
            result += markers(regions[key], marker)
        return result

    add_entry("cells (ECO)", outlines, CELL_FILL, 0, CELL_FRAME)
    add_entry("Metal2 unchanged", unchanged[METAL2], METAL2_CONTEXT, 0)
    add_entry("Metal3 unchanged", unchanged[METAL3], METAL3_CONTEXT, 5)
    add_entry("Metal2 removed", markers(removed[METAL2], marker), REMOVED_COLOUR[METAL2], 1, line_width=2)
    add_entry("Metal3 removed", markers(removed[METAL3], marker), REMOVED_COLOUR[METAL3], 1, line_width=2)
    add_entry("Metal2 added", markers(added[METAL2], marker), ADDED_COLOUR[METAL2], 0, line_width=2)
    add_entry("Metal3 added", markers(added[METAL3], marker), ADDED_COLOUR[METAL3], 0, line_width=2)
    add_entry("Metal4 added", markers(added[METAL4], marker), ADDED_COLOUR[METAL4], 0, line_width=2)
    add_entry("Metal1 or via added", gather(added, (METAL1, VIA1, VIA2, VIA3)), ADDED_COLOUR[VIA1], 0)
    add_entry("Metal1, Metal4 or via removed", gather(removed, (METAL1, METAL4, VIA1, VIA2, VIA3)),
              REMOVED_COLOUR[VIA1], 1, line_width=2)
    add_entry("window", db.Region(window.to_itype(dbu)), 0x000000, 1, legend=False)

    # Write the title and the legend as polygons, so that they scale with the picture
    text = label_shapes(title, window.left + MARGIN_PX * pixel, window.top + MARGIN_PX * pixel, TITLE_PX * pixel, dbu)
    corners = f"({window.left:g}, {window.bottom:g}) to ({window.right:g}, {window.top:g}) um"
    corners_text = label_shapes(corners, 0, window.top + MARGIN_PX * pixel, TEXT_PX * pixel, dbu)
    right = round((window.right - MARGIN_PX * pixel) / dbu)
    text += corners_text.moved(right - corners_text.bbox().right, 0)
    shown = [entry for entry in entries if entry["legend"]]
    per_row = (len(shown) + legend_rows - 1) // legend_rows
    column_width = window.width() / max(1, per_row)
    for number, entry in enumerate(shown):
        row, column = divmod(number, per_row)
        x = window.left + MARGIN_PX * pixel + column * column_width
        y = window.bottom - (row + 1) * (TEXT_PX + MARGIN_PX) * pixel
        swatch = db.DBox(x, y, x + SWATCH_PX[0] * pixel, y + SWATCH_PX[1] * pixel)
        sheet.shapes(entry["index"]).insert(swatch)
        text += label_shapes(entry["name"], swatch.right + 8 * pixel, y, TEXT_PX * pixel, dbu)
    add_entry("text", text, 0x000000, 0, legend=False)

    # Draw the picture
    view = lay.LayoutView()
    view.set_config("drawing-workers", str(THREADS))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(canvas, False)
    view.clear_layers()
    for entry in entries:
        props = lay.LayerPropertiesNode()
        info = canvas.get_info(entry["index"])
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = entry["colour"]
        props.frame_color = entry["frame"]
        props.dither_pattern = entry["pattern"]
        props.width = entry["width"]
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    try:
        view.save_image_with_options(png, width, height, 0, 0, 0, frame, False)
    except RuntimeError as error:
        stop(f"cannot write {png}: {error}")
    if not os.path.isfile(png):
        stop(f"klayout wrote no {png}")
    print(f"wrote {png}: {width} x {height} pixels in {time.time() - started:.1f} s")
    print("colours: placed cells pale beige, unchanged Metal2 light grey, unchanged Metal3 grey hatched, "
          "added Metal2 red, added Metal3 blue, added Metal4 green, added Metal1 and vias black, "
          "removed Metal3 magenta outline, other removed shapes orange outline")
    print(f"shapes smaller than {MARKER_PX} px ({marker * dbu:.2f} um) are drawn as squares of that size")


if __name__ == "__main__":
    main()

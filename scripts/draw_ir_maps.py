#!/usr/bin/env python3
"""Static drop maps at the judged virus power"""

import argparse
import csv
import json
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

from check_clock_drop import NOMINAL, read_voltages

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 10.0
WIDTH_PX = 1800
PANEL_GAP_UM = 260.0
CELL_MARK_UM = 9.0
# Viridis at five points, low to high
STOPS = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]
OVER = 0xff0000
RAIL_COLOURS = {"VDD": 0xd62728, "VSS": 0x1f77b4}
GENERATOR = "scripts/draw_ir_maps.py (make ir-maps)"
FILLER_PREFIX = "FILLER_"


def stop(message):
    print(f"ir-maps: {message}")
    sys.exit(1)


def read_pins(path):
    """Instance, position and voltage of every supply pin in a drop map"""
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"missing or empty {path}")
    names, rows = [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            stop(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                stop(f"{path} line {number}: cannot read {row}")
            names.append(row[0].strip().replace("\\", ""))
    if not rows:
        stop(f"{path} holds no pin")
    return names, np.array(rows)


def read_outline(path):
    outline = {"die": None, "memories": [], "taps": {"VDD": [], "VSS": []}}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        try:
            if words[0] == "die":
                outline["die"] = db.DBox(*map(float, words[1:5]))
            elif words[0] == "memory":
                outline["memories"].append((words[1], db.DBox(*map(float, words[2:6]))))
            elif words[0] == "tap":
                outline["taps"][words[1]].append(db.DBox(*map(float, words[3:7])))
            else:
                raise ValueError
        except (IndexError, KeyError, ValueError):
            stop(f"{path} line {number}: cannot read {line!r}")
    if outline["die"] is None or not outline["memories"] or len(outline["taps"]["VDD"]) != len(outline["taps"]["VSS"]):
        stop(f"{path}: no die, no memory, or unpaired taps")
    return outline


def read_clock_cells(path):
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3:
            stop(f"{path} line {number}: cannot read {line!r}")
        clock, name, master = fields
        cells.append((clock, name.replace("\\", ""), master))
    if not cells:
        stop(f"{path} lists no cell")
    return cells


def colour(fraction):
    """Viridis colour of a value between 0 and 1, as 0xRRGGBB"""
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [((low_rgb >> shift) & 255) * (1 - share) + ((high_rgb >> shift) & 255) * share
                        for shift in (16, 8, 0)]
            return (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])
    return STOPS[-1][1]


def colour_range(values):
    """Round steps that span the values, about five of them"""
    low, high = float(np.min(values)), float(np.max(values))
    for step in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0):
        bottom = step * np.floor(low / step)
        top = step * np.ceil(high / step)
        if top - bottom <= 6 * step and top > bottom:
            return bottom, top, step
    return 0.0, np.ceil(high), np.ceil(high) / 5


def add_png_text(path, key, text):
    """Put a tEXt chunk right after the PNG header chunk"""
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        stop(f"{path} is not a PNG")
    end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:end] + chunk + data[end:])


class Picture:
    """A layout view with named layers, an image per heat map and text labels"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.layers = {}
        self.images = []

    def layer(self, name, colour_rgb, filled=False, width=1):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0, name)
            self.layers[name] = (index, colour_rgb, filled, width)
        return self.layers[name][0]

    def box(self, name, box, colour_rgb, filled=False, width=1):
        self.top.shapes(self.layer(name, colour_rgb, filled, width)).insert(box)

    def text(self, string, x, y):
        self.top.shapes(self.layer("text", 0x000000)).insert(db.DText(string, db.DTrans(db.DVector(x, y))))

    def heat(self, grid, origin, step, bottom_value, top_value):
        """Grid of values, row 0 at the bottom; NaN cells stay clear"""
        rows, columns = grid.shape
        image = lay.Image(columns, rows, np.nan_to_num(grid, nan=0.0).ravel().tolist())
        image.trans = db.DCplxTrans(step, 0, False, db.DVector(*origin))
        image.min_value = bottom_value
        image.max_value = top_value
        mapping = lay.ImageDataMapping()
        mapping.clear_colormap()
        for fraction, rgb in STOPS:
            mapping.add_colormap_entry(fraction, rgb)
        image.data_mapping = mapping
        image.mask_data = (~np.isnan(grid)).ravel().tolist()
        self.images.append(image)

    def save(self, path, view_box, description):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("cell-box-visible", "false"), ("text-color", "#000000"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.clear_layers()
        for name, (index, rgb, filled, width) in self.layers.items():
            props = lay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(index).layer}/0@1"
            props.frame_color = rgb
            props.fill_color = rgb
            props.dither_pattern = 0 if filled else 1
            props.width = width
            view.insert_layer(view.end_layers(), props)
        for image in self.images:
            view.insert_image(image)
        view.max_hier()
        view.zoom_box(view_box)
        height = round(WIDTH_PX * view_box.height() / view_box.width())
        view.save_image(str(path), WIDTH_PX, height)
        add_png_text(path, "Software", GENERATOR)
        add_png_text(path, "Description", description)
        print(f"wrote {path}: {WIDTH_PX} x {height} pixels, {path.stat().st_size // 1024} kB")


def draw_floorplan(picture, outline, sources, y_offset):
    """Die, memories, tap pairs and sign-off's feed points of one panel"""
    die = outline["die"].moved(db.DVector(0, y_offset))
    picture.box("die", die, 0x000000, width=2)
    for name, box in outline["memories"]:
        moved = box.moved(db.DVector(0, y_offset))
        picture.box("memory", moved, 0xc8c8c8, filled=True)
        picture.box("memory frame", moved, 0x505050)
        picture.text(name, moved.center().x - 60, moved.center().y)
    for rail, straps in outline["taps"].items():
        for number, strap in enumerate(straps, start=1):
            picture.box(f"{rail} tap", strap.moved(db.DVector(0, y_offset)), RAIL_COLOURS[rail], width=2)
            if rail == "VDD":
                picture.text(f"tap {number}", strap.left - 20, die.top + 14)
    for rail, points in sources.items():
        for x, y in points:
            square = db.DBox(x - 6, y - 6 + y_offset, x + 6, y + 6 + y_offset)
            picture.box(f"{rail} source", square, 0xffffff, filled=True)
            picture.box(f"{rail} source frame", square, RAIL_COLOURS[rail], width=2)
    for x in range(0, int(die.right) + 1, 500):
        picture.box("tick", db.DBox(x - 1, die.bottom - 18, x + 1, die.bottom), 0x000000, filled=True)
        picture.text(f"{x}", x - 10, die.bottom - 48)


def draw_scale(picture, die, y, bottom_value, top_value, step, label, over=None):
    """Colour bar below a panel, with ticks every step"""
    left, length = die.left, min(1600.0, die.width() / 2)
    steps = 64
    grid = np.linspace(bottom_value, top_value, steps).reshape(1, steps)
    picture.heat(np.repeat(grid, 4, axis=0), (left, y), length / steps, bottom_value, top_value)
    picture.box("scale frame", db.DBox(left, y, left + length, y + 4 * length / steps), 0x000000)
    for value in np.arange(bottom_value, top_value + step / 2, step):
        x = left + length * (value - bottom_value) / (top_value - bottom_value)
        picture.box("tick", db.DBox(x - 1, y - 14, x + 1, y), 0x000000, filled=True)
        picture.text(f"{value:g}", x - 8, y - 44)
    picture.text(label, left + length + 40, y + 10)
    if over:
        picture.box("over", db.DBox(left + length + 40, y - 60, left + length + 70, y - 30), OVER, filled=True)
        picture.text(over, left + length + 80, y - 55)


def literal(name):
    return "``" + name.replace("\\", "") + "``"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{field:{width}s}" for field, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{field:{width}s}" for field, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def span_names(count):
    names = ["west end to tap 1"]
    names += [f"tap {number} to tap {number + 1}" for number in range(1, count)]
    return names + [f"tap {count} to east end"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--clock-cells", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--rail-limit", type=float, default=24.0)
    parser.add_argument("--clock-limit", type=float, default=18.0)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    scale = arguments.scale
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Power of the virus run and the feed points
    if not arguments.report.is_file():
        stop(f"missing {arguments.report}")
    figures = json.loads(arguments.report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        stop(f"{arguments.report} holds no power_mw figure")
    power_mw = figures["power_mw"]
    with open(arguments.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if set(sources) != set(NOMINAL):
        stop(f"{arguments.config}: [power] sources name {sorted(sources)}, expected {sorted(NOMINAL)}")
    sources = {rail: [(x, y) for _, x, y in points] for rail, points in sources.items()}
    outline = read_outline(arguments.outline)
    die = outline["die"]
    tap_centres = [(vdd.left + vss.right) / 2 for vdd, vss in zip(outline["taps"]["VDD"], outline["taps"]["VSS"])]
    bounds = [die.left] + tap_centres + [die.right]
    print(f"virus power {power_mw:.1f} mW, judged at {scale} times; {len(tap_centres)} tap pairs, "
          f"{len(outline['memories'])} memories")

    # Drop at every supply pin, scaled to the judged power
    pins = {}
    for rail, nominal in NOMINAL.items():
        names, rows = read_pins(arguments.ir / f"{rail}.voltage.csv")
        drop = 1000 * scale * np.abs(rows[:, 2] - nominal)
        pins[rail] = (names, rows[:, 0], rows[:, 1], drop)
        print(f"{rail}: {len(names)} pins, worst {drop.max():.2f} mV, mean {drop.mean():.2f} mV at {scale} times")

    # Clock-tree cells: drop on each rail, as check-clock-drop reads it
    cells = read_clock_cells(arguments.clock_cells)
    positions = {}
    for rail in NOMINAL:
        names, xs, ys, _ = pins[rail]
        for name, x, y in zip(names, xs, ys):
            positions.setdefault(name, (x, y))
    clock_drops = {}
    for rail, nominal in NOMINAL.items():
        voltages = read_voltages(arguments.ir / f"{rail}.voltage.csv")
        for clock, name, master in cells:
            if name not in voltages or name not in positions:
                stop(f"{rail}: no voltage for clock-tree cell {name}")
            worst = max(abs(value - nominal) for value in voltages[name])
            clock_drops.setdefault(name, {"clock": clock, "master": master})[rail] = 1000 * scale * worst
    print(f"{len(cells)} clock-tree cells, worst {max(max(d['VDD'], d['VSS']) for d in clock_drops.values()):.2f} mV")

    # Rail maps: worst drop in each bin
    columns = int(np.ceil(die.width() / BIN_UM))
    rows_count = int(np.ceil(die.height() / BIN_UM))
    view_box = db.DBox(die.left - 60, die.bottom - 200, die.right + 60, die.top + 120)
    for rail, (names, xs, ys, drop) in pins.items():
        column = np.clip(((xs - die.left) / BIN_UM).astype(int), 0, columns - 1)
        row = np.clip(((ys - die.bottom) / BIN_UM).astype(int), 0, rows_count - 1)
        grid = np.full((rows_count, columns), -np.inf)
        np.maximum.at(grid, (row, column), drop)
        grid[np.isinf(grid)] = np.nan
        bottom_value, top_value, step = colour_range(drop)
        picture = Picture()
        picture.heat(grid, (die.left, die.bottom), BIN_UM, bottom_value, top_value)
        draw_floorplan(picture, outline, sources, 0.0)
        worst = int(np.argmax(drop))
        picture.box("worst", db.DBox(xs[worst] - 12, ys[worst] - 12, xs[worst] + 12, ys[worst] + 12), OVER, width=3)
        picture.text(f"worst {drop[worst]:.2f} mV at {names[worst]}", xs[worst] + 20, ys[worst] + 20)
        picture.text(f"{rail} static drop at {scale:g} x virus power ({scale * power_mw:.1f} mW), {arguments.run}. "
                     f"Limit {arguments.rail_limit:g} mV. Worst {drop.max():.2f} mV.", die.left, die.top + 70)
        draw_scale(picture, die, die.bottom - 140, bottom_value, top_value, step,
                   f"mV, worst pin in each {BIN_UM:g} um square")
        description = (f"{rail} static drop at {scale:g} times the virus power, {arguments.run}; "
                       f"generated by {GENERATOR} from sign-off's drop maps")
        picture.save(arguments.out / f"ir_{rail.lower()}.png", view_box, description)

    # Clock-tree map: one panel per rail, coloured against the limit
    picture = Picture()
    limit = arguments.clock_limit
    buckets = 36
    offsets = {"VDD": 0.0, "VSS": -(die.height() + PANEL_GAP_UM)}
    for rail, offset in offsets.items():
        draw_floorplan(picture, outline, sources, offset)
        for name, drop in clock_drops.items():
            x, y = positions[name]
            value = drop[rail]
            if value > limit:
                layer_name, rgb = "over", OVER
            else:
                bucket = min(int(value / limit * buckets), buckets - 1)
                layer_name, rgb = f"bucket {bucket}", colour((bucket + 0.5) / buckets)
            half = CELL_MARK_UM / 2
            picture.box(layer_name, db.DBox(x - half, y - half + offset, x + half, y + half + offset), rgb, filled=True)
        worst_rail = max(drop[rail] for drop in clock_drops.values())
        over = sum(drop[rail] > limit for drop in clock_drops.values())
        picture.text(f"{rail} drop at {len(cells)} clock-tree cells, {scale:g} x virus power, {arguments.run}. "
                     f"Limit {limit:g} mV. Worst {worst_rail:.2f} mV, {over} over.", die.left, die.top + 70 + offset)
    bottom = die.bottom + offsets["VSS"]
    draw_scale(picture, die, bottom - 140, 0.0, limit, 3.0, "mV, limit at the right end", f"over {limit:g} mV")
    view_box = db.DBox(die.left - 60, bottom - 230, die.right + 60, die.top + 120)
    description = (f"Drop at the clock-tree cells at {scale:g} times the virus power against {limit:g} mV, "
                   f"{arguments.run}; generated by {GENERATOR} from sign-off's drop maps")
    picture.save(arguments.out / "ir_clock_cells.png", view_box, description)

    # Worst points
    lines = [
        f".. Generated by {GENERATOR} from the sign-off drop maps. Edit the generator, not this file.",
        "",
        "Static IR drop at the virus load",
        "================================",
        "",
        f"Sign-off's static drop maps of {arguments.run}, at the virus power of {power_mw:.1f} mW (typical corner),",
        f"scaled by {scale:g} to {scale * power_mw:.1f} mW. Each rail is fed at {len(sources['VDD'])} points, one on each",
        f"tap pair. Drops are in mV at {scale:g} times the virus power. The limits are {arguments.rail_limit:g} mV per",
        f"rail, and {limit:g} mV per rail at a clock-tree cell. In the maps, red frames are the VDD straps of the tap",
        "pairs, blue frames the VSS straps, and the small squares the feed points.",
        "",
    ]
    for rail in NOMINAL:
        lines += [f".. image:: ir_{rail.lower()}.png", f"   :alt: {rail} drop map", ""]
    lines += [".. image:: ir_clock_cells.png", "   :alt: drop at the clock-tree cells", ""]
    for rail, (names, xs, ys, drop) in pins.items():
        # Fillers draw no current, so the table names the worst cell that does
        drawing = np.array([not name.startswith(FILLER_PREFIX) for name in names])
        rows = []
        for span, (low, high) in zip(span_names(len(tap_centres)), zip(bounds, bounds[1:])):
            inside = np.flatnonzero((xs >= low) & (xs < high) & drawing)
            if not len(inside):
                stop(f"{rail}: no cell in the span {span}")
            worst = inside[np.argmax(drop[inside])]
            rows.append([span, literal(names[worst]), f"{xs[worst]:.2f}", f"{ys[worst]:.2f}", f"{drop[worst]:.2f}"])
        title = f"Worst {rail} cell between the taps"
        lines += [title, "-" * len(title), ""]
        lines += simple_table(["Span", "Instance", "x (um)", "y (um)", "mV"], rows)
    ranked = sorted(clock_drops.items(), key=lambda item: -max(item[1]["VDD"], item[1]["VSS"]))
    over = [name for name, drop in ranked if max(drop["VDD"], drop["VSS"]) > limit]
    lines += ["Worst clock-tree cells", "----------------------", "",
              f"{len(cells)} cells, {len(over)} over {limit:g} mV on a rail.", ""]
    rows = [[literal(name), drop["clock"], drop["master"], f"{drop['VDD']:.2f}", f"{drop['VSS']:.2f}"]
            for name, drop in ranked[:10]]
    lines += simple_table(["Cell", "Clock", "Master", "VDD mV", "VSS mV"], rows)
    text_path = arguments.out / "ir_maps.rst"
    text_path.write_text("\n".join(lines))
    print(f"wrote {text_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

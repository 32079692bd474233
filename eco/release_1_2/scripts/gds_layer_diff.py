#!/usr/bin/env python3
# GDS layer comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Metal and via layers of the kit, any purpose. A cell drawn on these alone counts as a via.
ROUTING_LAYER = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")


class CompareError(Exception):
    pass


def read_layer_map(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer map {path}: {error}")
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"the layer map {path} names no layer")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops)}), name one with --top")
        top = tops[0]
    return layout, top


def layer_label(names, key):
    name = names.get(key)
    number = f"{key[0]}/{key[1]}"
    if name is None:
        return number, f"{number} (not in the layer map)"
    layer, _, purpose = name.partition(".")
    return layer, f"{layer} {purpose} {number}".replace("  ", " ")


def routing_only_cells(layout, names):
    other_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = names.get((info.layer, info.datatype), "").partition(".")[0]
        if not ROUTING_LAYER.match(layer):
            other_layers.append(index)
    result = set()
    for cell in layout.each_cell():
        if all(cell.bbox(index).empty() for index in other_layers):
            result.add(cell.name)
    return result


def references(top):
    placed = Counter()
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.cplx_trans))
        if inst.is_regular_array():
            key += (str(inst.a), str(inst.b), inst.na, inst.nb)
        placed[key] += 1
    return placed


def flat_texts(top, index):
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare(arguments):
    started = time.time()
    lyp = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = read_layer_map(lyp)
    print(f"layer map: {len(names)} layers from {lyp}")

    # Read both files
    base, base_top = read_layout(arguments.base, arguments.top)
    eco, eco_top = read_layout(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} um in {arguments.base}, {eco.dbu} um in {arguments.eco}")
    dbu = base.dbu
    print(f"read {arguments.base} ({base_top.name}) and {arguments.eco} ({eco_top.name}) in {time.time() - started:.1f} s")

    # Check that every allowed name is a layer of the map
    allowed = None
    if arguments.allowed is not None:
        allowed = {name.strip() for name in arguments.allowed.split(",") if name.strip()}
        known = set(names.values()) | {name.partition(".")[0] for name in names.values()}
        unknown = sorted(name for name in allowed if name not in known and not re.match(r"^\d+/\d+$", name))
        if unknown:
            raise CompareError(f"--allowed names unknown layers: {', '.join(unknown)}")

    # Compare every layer of either file, flattened from the top cell
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    changed = []
    for key in keys:
        layer_started = time.time()
        layer, label = layer_label(names, key)
        base_index = base.find_layer(*key)
        eco_index = eco.find_layer(*key)
        try:
            base_shapes = db.Region(base_top.begin_shapes_rec(base_index), store) if base_index is not None else db.Region()
            eco_shapes = db.Region(eco_top.begin_shapes_rec(eco_index), store) if eco_index is not None else db.Region()
            difference = base_shapes ^ eco_shapes
            xor_area = difference.area() * dbu * dbu
            where = difference.bbox()
            base_texts = flat_texts(base_top, base_index)
            eco_texts = flat_texts(eco_top, eco_index)
        except RuntimeError as error:
            raise CompareError(f"layer {label} cannot be compared: {error}")
        unmatched_texts = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        base_count = base_shapes.count() + sum(base_texts.values())
        eco_count = eco_shapes.count() + sum(eco_texts.values())
        is_changed = base_count != eco_count or not difference.is_empty() or unmatched_texts > 0
        rows.append([label, base_count, eco_count, f"{xor_area:.4f}", unmatched_texts, "changed" if is_changed else "same"])
        if is_changed:
            detail = f"{label}: shape count {base_count} in the base and {eco_count} in the ECO, XOR {xor_area:.4f} um2"
            if not difference.is_empty():
                detail += f" within ({where.left * dbu:.3f}, {where.bottom * dbu:.3f}) to ({where.right * dbu:.3f}, {where.top * dbu:.3f}) um"
            if unmatched_texts:
                detail += f", {unmatched_texts} texts unmatched"
            changed.append((layer, names.get(key, layer), detail))
        print(f"  {label}: {base_count} / {eco_count} shapes, XOR {xor_area:.4f} um2, "
              f"{'changed' if is_changed else 'same'} ({time.time() - layer_started:.1f} s)")

    # Compare what the top cell places, keeping via cells apart from placed cells
    base_placed = references(base_top)
    eco_placed = references(eco_top)
    via_cells = routing_only_cells(base, names) | routing_only_cells(eco, names)
    removed = Counter(key[0] for key in (base_placed - eco_placed).elements())
    added = Counter(key[0] for key in (eco_placed - base_placed).elements())
    base_by_cell = Counter(key[0] for key in base_placed.elements())
    eco_by_cell = Counter(key[0] for key in eco_placed.elements())
    reference_rows = []
    placed_changes = []
    for cell in sorted(set(removed) | set(added)):
        kind = "via" if cell in via_cells else "placed cell"
        reference_rows.append([cell, kind, base_by_cell[cell], eco_by_cell[cell], added[cell], removed[cell]])
        if kind == "placed cell":
            placed_changes.append(f"{cell} ({added[cell]} added, {removed[cell]} removed)")
    print(f"top-level references: {sum(base_placed.values())} in the base, {sum(eco_placed.values())} in the ECO, "
          f"{len(reference_rows)} cells differ, {len(placed_changes)} of them placed cells")

    # Write the report
    changed_layers = list(dict.fromkeys(layer for layer, _, _ in changed))
    lines = ["GDS layer comparison", "====================", "",
             f":Base: {arguments.base}", f":ECO: {arguments.eco}", f":Top cell: {base_top.name}", "",
             "Layers", "------", ""]
    lines += table(["Layer", "Base shapes", "ECO shapes", "XOR area (um2)", "Unmatched texts", "Result"], rows)
    lines += ["", "Changed layers", "--------------", ""]
    lines += [f"- {detail}" for _, _, detail in changed] or ["None."]
    lines += ["", "Top-level references", "--------------------", "",
              f"The base places {sum(base_placed.values())} cells and vias in {base_top.name}, the ECO {sum(eco_placed.values())}.", ""]
    if reference_rows:
        lines += table(["Cell", "Kind", "Base", "ECO", "Added", "Removed"], reference_rows)
    else:
        lines += ["Every reference is the same."]
    verdict = 0
    if allowed is not None:
        refused = [name for layer, name, _ in changed if layer not in allowed and name not in allowed]
        lines += ["", "Allowed layers", "--------------", "", f"Allowed: {', '.join(sorted(allowed))}.", ""]
        if refused:
            lines.append(f"Changed outside the list: {', '.join(refused)}.")
        if placed_changes:
            lines.append(f"Placed cells changed: {', '.join(placed_changes)}.")
        if refused or placed_changes:
            verdict = 1
        else:
            lines.append("Every change is on an allowed layer.")
    lines += ["", f"changed layers: {', '.join(changed_layers) if changed_layers else 'none'}"]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"wrote {arguments.report} in {time.time() - started:.1f} s")
    if placed_changes:
        print(f"placed cells changed: {', '.join(placed_changes)}")
    if verdict:
        print(f"changed outside the allowed layers: {', '.join(refused) if refused else 'none'}")
    print(f"changed layers: {', '.join(changed_layers) if changed_layers else 'none'}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Compare the layers of two GDS files")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("report")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--allowed", help="comma-separated layer names that may change")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # Remove an old report first, so that a failed run leaves none behind
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    try:
        return compare(arguments)
    except CompareError as error:
        print(f"error: {error}")
        print("GDS LAYER COMPARISON FAILED")
        return 2


if __name__ == "__main__":
    sys.exit(main())

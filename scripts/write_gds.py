#!/usr/bin/env python3
# GDS from the final DEF

import re
import sys

import klayout.db as db

# The memories' GDS holds empty bit-cell placeholders that the macro never draws
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main(def_path, gds_path, tech_path, map_path, top_name, lef_list, gds_list):
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = map_path

    # Name the LEFs by absolute path, because the technology's own paths count from the DEF's folder
    config.read_lef_with_def = False
    config.lef_files = lef_list.split()

    print(f"reading {def_path}")
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_path}")

    # Replace the LEF abstracts with the kit's layouts; vias from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_list.split():
        print(f"merging {path}")
        layout.read(path)

    # Keep the design's own tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, {gds_path} not written")

    # Name the format, since the file is written under a temporary name first
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    result.write(gds_path, save_options)
    print(f"wrote {gds_path}: {result.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit("usage: write_gds.py DEF GDS LYT MAP TOP 'LEFS' 'GDS_FILES'")
    main(*sys.argv[1:])

#!/usr/bin/env python3
"""Reedsport-QOS GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, naming every LEF by its full path
    # because KLayout counts relative LEF paths from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Empty every cell but the top and the vias, so that the cell layouts replace the LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Read the cell layouts into the same layout
    for gds in args.gds:
        print(f"merge: reading {gds}")
        layout.read(gds)

    # Fail on any used cell left without a layout, but the allowed ones
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge: {len(missing)} cells have no layout, such as {missing[0]}")

    # Drop cells that the design does not use, and write the result
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)
    layout.write(args.out)
    print(f"merge: wrote {args.out} with {len(used) - 1} cells under {args.top}, {len(unused)} unused cells removed")


if __name__ == "__main__":
    main()

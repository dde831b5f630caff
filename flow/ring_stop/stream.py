#!/usr/bin/env python3
"""Streams the routed tile to GDS, with the kit's cell layouts as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="design name")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS libraries")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LAYER MAP AND READER
    # The technology gives the platform's layer map. Its LEF paths count from
    # the DEF's folder, so the LEFs are named here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every cell under the top must have come from a GDS library with shapes,
    # or the stream would hold an empty abstract.
    used = set(top.called_cells())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty[:20])}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # OUTPUT
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(args.output, writer)
    print(f"{args.output}: {len(used)} cells under {args.top}, {top.bbox().width() * layout.dbu:.3f} "
          f"x {top.bbox().height() * layout.dbu:.3f} um")


if __name__ == "__main__":
    main()

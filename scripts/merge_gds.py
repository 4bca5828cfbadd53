#!/usr/bin/env python3
"""Stream a DEF to GDS with the layouts of its cells taken from GDS libraries."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's DEF layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS libraries of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="space-separated cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    config = db.LEFDEFReaderConfiguration()
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    # FOREIGN cells come from the libraries, never from their LEF outlines
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # every cell that the DEF places must have come with a layout
    allowed = set(args.allow_empty.split())
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(
        layout.cell(index).name
        for index in placed
        if layout.cell(index).bbox().empty() and layout.cell(index).name not in allowed
    )
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {empty[:5]}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
            layout.delete_cell(cell.cell_index())

    layout.write(args.output)
    print(f"merge_gds: {args.output}, {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()

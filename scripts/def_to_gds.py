#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, macros and partitions merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's stream-out")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and block LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, macros and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # routing from the DEF; every cell stays an empty ghost until its own layout is read
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    # the reader takes relative LEF paths from the DEF's folder and loses their macros with a warning
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    top_name = None
    with open(args.def_file) as handle:
        for line in handle:
            found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                top_name = found.group(1)
                break
    if top_name is None:
        sys.exit(f"def_to_gds: no DESIGN statement in {args.def_file}")
    # via cells carry the design's name, so that a partition's vias never meet the top's
    config.via_cellname_prefix = f"{top_name}_VIA_"

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)

    # a cell that an earlier file has drawn keeps that drawing
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)

    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"def_to_gds: the DEF gave no cell {top_name}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"def_to_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"def_to_gds: {args.out}, top cell {top_name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()

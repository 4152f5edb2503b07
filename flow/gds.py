#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the drawn layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF, technology first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    # drawn layouts first; a cell that two files hold is taken from the first
    cells = db.Layout()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        cells.read(path, gds_options)
    drawn = {cell.name for cell in cells.each_cell()}

    # every macro of the DEF is taken from those layouts, never from its LEF view;
    # the reader takes relative LEF paths from the DEF's folder, so all are made absolute
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = [cells]
    lefdef.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells after reading {args.def_file}")
    top = tops[0]

    # a placed cell with no drawn layout would pass as an empty box
    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in drawn:
            if not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
                missing.add(cell.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()

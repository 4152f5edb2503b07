#!/usr/bin/env python3
# writes a GDS with two 8 um TopMetal2 lines 3 um apart over 60 um to the path given
import pathlib
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_close")
metal = layout.layer(134, 0)
cell.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 8.0))
cell.shapes(metal).insert(db.DBox(0.0, 11.0, 60.0, 19.0))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "made by targets_tm2_spacing.py"
target = pathlib.Path(sys.argv[1])
target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target), options)

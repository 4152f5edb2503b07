#!/usr/bin/env python3
# writes a GDS with one transistor gate whose poly joins a 20 x 20 um Metal1 plate and no diode, to the path given
import pathlib
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_plate")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)

cell.shapes(activ).insert(db.DBox(0.0, 0.0, 2.0, 0.5))
cell.shapes(poly).insert(db.DBox(0.935, -0.3, 1.065, 1.0))
cell.shapes(poly).insert(db.DBox(0.8, 1.0, 1.2, 1.4))
cell.shapes(contact).insert(db.DBox(0.92, 1.12, 1.08, 1.28))
cell.shapes(metal1).insert(db.DBox(0.85, 1.05, 20.85, 21.05))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "made by targets_antenna_strict.py"
target = pathlib.Path(sys.argv[1])
target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target), options)

"""Writes a small layout and final DEF for the Activ and GatPoly fill of the GDS step.

    python3 tests/cases/fill_case.py OUT_DIR

OUT_DIR/case.gds holds a 160 um square top cell, fill_case, with three placed
instances of a 20 x 14 um cell whose outline lies on the placement boundary
layer, and OUT_DIR/case.def names the hard placement blockage that the fill
script keeps clear for the process monitor. flow/activ_fill.py fills the rest.
OUT_DIR/shifted.py takes a filled layout and moves every GatPoly:filler shape
0.4 um to the right, so that each strip ends 0.1 um past the Activ:filler
square that it crosses on its left, under the 0.18 um end cap of rule GFil.j:
the extra rules check must fail on that layout.
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")
boundary = layout.layer(189, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 160, 160))
block = layout.create_cell("case_block")
block.shapes(boundary).insert(db.DBox(0, 0, 20, 14))
for x, y in ((20, 20), (90, 35), (40, 110)):
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(x, y))))
layout.write(os.path.join(out, "case.gds"))

with open(os.path.join(out, "case.def"), "w") as text:
    text.write("VERSION 5.8 ;\nDESIGN fill_case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               "DIEAREA ( 0 0 ) ( 160000 160000 ) ;\n"
               "BLOCKAGES 1 ;\n    - PLACEMENT RECT ( 110000 110000 ) ( 140000 140000 ) ;\nEND BLOCKAGES\n"
               "END DESIGN\n")

with open(os.path.join(out, "shifted.py"), "w") as text:
    text.write('''import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
gatpoly = layout.layer(5, 22)
shapes = db.Region(top.shapes(gatpoly))
top.shapes(gatpoly).clear()
top.shapes(gatpoly).insert(shapes.moved(int(round(0.4 / layout.dbu)), 0))
layout.write(sys.argv[2])
''')

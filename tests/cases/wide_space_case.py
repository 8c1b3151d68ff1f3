"""Writes two small TopMetal2 layouts for the check of rule TM2.bR (space beside wide TopMetal2).

    python3 tests/cases/wide_space_case.py OUT_DIR

Both top cells are named wide_case, and the lines lie in a cell placed twice,
so that the check reads them through the hierarchy. The figures are those of
the kit's rule: 5.0 um of space beside a line wider than 5.0 um over a run of
more than 50.0 um.

OUT_DIR/good.gds breaks nothing:
  - two 10 um lines 5.0 um apart over 200 um (the core ring's bands as laid now);
  - a 10 um and a 4 um line 4.0 um apart over a run of 50.0 um, not more;
  - two 5.0 um lines 4.0 um apart over 200 um, neither wider than 5.0 um.
OUT_DIR/bad.gds breaks TM2.bR in two places:
  - two 10 um lines 4.0 um apart over 200 um (the core ring's bands as they were);
  - a 10 um and a 4 um line 4.9 um apart over a run of 51 um.
The check must pass on the first, and fail on the second with four markers (the
two places in each of the two instances).
"""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_case")
    group = layout.create_cell("wide_lines")
    layer = layout.layer(*TOPMETAL2)
    for box in lines:
        group.shapes(layer).insert(db.DBox(*box))
    for y in (0, 400):
        top.insert(db.DCellInstArray(group.cell_index(), db.DTrans(db.DVector(0, y))))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "good.gds"), [
    (0, 0, 200, 10), (0, 15, 200, 25),
    (0, 100, 200, 110), (75, 114, 125, 118),
    (0, 200, 200, 205), (0, 209, 200, 214),
])
write(os.path.join(out, "bad.gds"), [
    (0, 0, 200, 10), (0, 14, 200, 24),
    (0, 100, 200, 110), (75, 114.9, 126, 118.9),
])

#!/usr/bin/env python3
"""Write the well check's cases as GDS into a build folder.

apart: two NWell boxes 1.0 um apart with no tie, so of different nets;
       the kit's NW.b1 (1.8 um between NWells of different nets) must flag it.
single: one NWell box, which no well rule flags.
Usage: make_cases.py OUTDIR  (with the Python that has the klayout module)
"""
import os
import sys

import klayout.db as db

NWELL = (31, 0)


def write(path, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(*NWELL)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(path)


outdir = sys.argv[1]
os.makedirs(outdir, exist_ok=True)
write(os.path.join(outdir, "apart.gds"), "apart", [(0, 0, 5, 5), (6, 0, 11, 5)])
write(os.path.join(outdir, "single.gds"), "single", [(0, 0, 5, 5)])

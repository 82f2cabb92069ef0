#!/usr/bin/env python3
# ============================================================================
# make_gds.py    small GDS files for the layer diff self-test
# ============================================================================

import os
import sys

import klayout.db as db


def write(folder, name, extra):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("held_small")
    # M2 and M4 wires, a V1 cut and an M4 pin label
    for layer, datatype, box in ((20, 0, (0, 0, 4000, 72)), (40, 0, (0, 400, 4000, 496)),
                                 (21, 0, (100, 0, 172, 72))) + extra:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    top.shapes(layout.layer(40, 2)).insert(db.Text("n1", db.Trans(2000, 448)))
    layout.write(os.path.join(folder, name))


folder = sys.argv[1]
write(folder, "base.gds", ())
write(folder, "altered.gds", ((40, 0, (0, 800, 400, 896)),))
write(folder, "stray.gds", ((250, 7, (0, 800, 400, 896)),))

# 31/0 lies outside the kit's table. Drawn in two halves, the same area must
# still compare equal to one box.
write(folder, "macro.gds", ((31, 0, (0, 800, 400, 896)),))
write(folder, "macro_split.gds", ((31, 0, (0, 800, 200, 896)), (31, 0, (200, 800, 400, 896))))
write(folder, "macro_moved.gds", ((31, 0, (0, 900, 400, 996)),))

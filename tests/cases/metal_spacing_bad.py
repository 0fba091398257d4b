#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

M1 = db.LayerInfo(19, 0)
M1_PIN = db.LayerInfo(19, 251)
M2 = db.LayerInfo(20, 0)
M2_PIN = db.LayerInfo(20, 251)
M3 = db.LayerInfo(30, 0)

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("spacing_bad")
pin_cell = layout.create_cell("spacing_bad_pin")


def box(cell, layer, left, bottom, right, top_edge):
    # Corners in nm
    cell.shapes(layout.layer(layer)).insert(db.DBox(left / 1000, bottom / 1000, right / 1000, top_edge / 1000))


# M1, BOTH BELOW 18 NM
# A pin's line end in a child cell, 15 nm from the side of a wire in the top
box(top, M1, 0, 0, 1000, 18)
box(pin_cell, M1_PIN, 0, 33, 18, 300)
top.insert(db.DCellInstArray(pin_cell.cell_index(), db.DTrans(0.4, 0)))

# A notch of 16 nm within one polygon
box(top, M1, 2000, 0, 2018, 300)
box(top, M1, 2034, 0, 2052, 300)
box(top, M1, 2000, 0, 2052, 18)

# M3, CORNERS ONLY
# Two line ends 12 nm apart along the track, offset by one width, so only their corners face
box(top, M3, 0, 1000, 200, 1018)
box(top, M3, 212, 1018, 400, 1036)

# Two corners 2.75 nm by 17.75 nm apart (17.96 nm), which the check meets as single points
box(top, M3, 0, 1100, 200, 1118)
box(top, M3, 202.75, 1135.75, 400, 1153.75)

# M2, EXACTLY 18 NM
# Side to side, tip to side (a pin), tip to tip with corners facing, and a notch
box(top, M2, 0, 2000, 500, 2018)
box(top, M2, 0, 2036, 500, 2054)
box(top, M2_PIN, 200, 2072, 218, 2300)
box(top, M2, 518, 2054, 800, 2072)
box(top, M2, 1000, 2000, 1018, 2300)
box(top, M2, 1036, 2000, 1054, 2300)
box(top, M2, 1000, 2000, 1054, 2018)

output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(output))

#!/usr/bin/env python3
# A GDS of mce_top with two faults that the GDS check must name: the layout of the tap cell cleared,
# and a second top cell beside mce_top.

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: bad_gds.py GDS_IN GDS_OUT")
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("TAPCELL_ASAP7_75t_R")
if cell is None:
    sys.exit("bad_gds: no TAPCELL_ASAP7_75t_R in the GDS")
cell.clear_shapes()
layout.create_cell("stray_top")
layout.write(sys.argv[2])

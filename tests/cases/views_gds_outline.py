#!/usr/bin/env python3
"""Write a GDS whose top cell is named like the lane but holds one box of 100 x 100 um."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "rx_lane")
top.shapes(layout.layer(10, 0)).insert(kdb.DBox(0, 0, 100, 100))
layout.write(sys.argv[1])
print("views_gds_outline: wrote %s with one box of 100 x 100 um" % sys.argv[1])

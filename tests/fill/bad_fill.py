"""Writes a small GDS whose fill breaks the kit's filler rules, for the
self-tests of scripts/fill_rules.py and scripts/fill_density.py: on every
filled layer one legal square (every density window nearly empty),
and on Metal2 two squares that meet at a corner (a neck narrower than 1 um)
and a third 0.3 um beside them.

usage: bad_fill.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("aoa")
for number in (1, 8, 10, 30, 50, 67, 126):
    top.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, 10000, 10000))
metal2 = top.shapes(layout.layer(10, 22))
metal2.insert(db.Box(20000, 0, 25000, 5000))
metal2.insert(db.Box(25000, 5000, 30000, 10000))
metal2.insert(db.Box(30300, 0, 35000, 4000))
layout.write(sys.argv[1])

#!/usr/bin/env python3
"""Writes the layouts for the TopMetal2 wide-line spacing check (TM2.bR) into the folder given.

pass: wide_5um (two 10 um lines 5 um apart over 100 um), narrow (two 5.0 um lines 3 um apart: not
wider than 5.0 um), short_run (10 um lines 3 um apart over 40 um), inductor (the failing pair under
IND). fail: wide_3um (two 10 um lines 3 um apart over 100 um), ring_stripe (a 10 um line with a
5 um stripe joined to it, and a 5 um line 3 um beside the wide line over 90 um), no_metal (no
TopMetal2 at all).
"""
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

TM2 = (134, 0)
IND = (27, 0)


def write(folder, name, boxes, ind=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    metal = layout.layer(*TM2)
    other = layout.layer(8, 0)
    top.shapes(other).insert(db.DBox(0, 0, 1, 1))
    for box in boxes:
        top.shapes(metal).insert(db.DBox(*box))
    for box in ind:
        top.shapes(layout.layer(*IND)).insert(db.DBox(*box))
    layout.write(os.path.join(folder, name + ".gds"))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "wide_5um", [(0, 0, 100, 10), (0, 15, 100, 25)])
    write(folder, "narrow", [(0, 0, 100, 5), (0, 8, 100, 13)])
    write(folder, "short_run", [(0, 0, 40, 10), (0, 13, 40, 23)])
    write(folder, "inductor", [(0, 0, 100, 10), (0, 13, 100, 23)], ind=[(-5, -5, 105, 30)])
    write(folder, "wide_3um", [(0, 0, 100, 10), (0, 13, 100, 23)])
    write(folder, "ring_stripe", [(0, 0, 150, 10), (20, 10, 25, 60), (50, 13, 140, 18)])
    write(folder, "no_metal", [])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's design rule TM2.bR) on a GDS.

The rule: beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, the
space is at least 5.0 um; it is not checked inside the inductor layer (IND). The check takes the
drawn TopMetal2 (134/0) of the whole hierarchy, less IND (27/0), finds the parts wider than 5.0 um
(an undersize by half that width and an oversize back), and measures the space from every
TopMetal2 edge to the edges of those parts, with projections of more than 50.0 um.

The measurement is unshielded: the wide parts are also TopMetal2, so each wide line lies on both
inputs, and a shielded separation lets the line's own copy hide its neighbour. The kit's rule deck
takes the shielded form; its topmetal2 table, run on two 10 um lines 3 um apart over 100 um, reports
no TM2.bR marker, where this check reports the pair (tests/cases/checks/topmetal2_space.py).

Prints one line per marker, at the centre of the marker's box, then PASS or FAIL. A file that
cannot be read, a top cell that is not there, or a layout without TopMetal2 fails. Usage:
  topmetal2_wide_space.py --gds FILE [--top CELL] [--markers FILE.lyrdb]
"""
import argparse
import os
import sys

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    import pya as db
    rdb = db

LAYER = (134, 0)
IND = (27, 0)
WIDTH = 5.0
SPACE = 5.0
RUN = 50.0
RULE = "TM2.bR"
TEXT = f"Min. space beside a line wider than {WIDTH} um, over a run of more than {RUN} um, is {SPACE} um"


def fail(message):
    print(f"FAIL {RULE}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--markers")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a file that does not read is a failure, never a pass
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(LAYER)
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 ({LAYER[0]}/{LAYER[1]}) shapes, so there is nothing to check")
    metal = (metal - region(IND)).merged()
    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(SPACE / dbu)),
        min_projection=int(round(RUN / dbu)) + 1,
        shielded=False)

    # a pair and its mirror (the same two edges from the other side) are one marker
    markers = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        markers[key] = pair

    def run(pair):
        # the length over which the two edges face each other, along the first edge
        first, second = pair.first, pair.second
        ax, ay = first.p2.x - first.p1.x, first.p2.y - first.p1.y
        length = (ax * ax + ay * ay) ** 0.5
        if length == 0:
            return 0.0
        along = [((point.x - first.p1.x) * ax + (point.y - first.p1.y) * ay) / length
                 for point in (second.p1, second.p2)]
        return max(0.0, min(length, max(along)) - max(0.0, min(along))) * dbu

    print(f"{RULE}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDTH} um, in {top.name}")
    for key in sorted(markers):
        box = db.Box(*key)
        x = box.center().x * dbu
        y = box.center().y * dbu
        print(f"{RULE} at ({x:.2f}, {y:.2f}) in {top.name}: space {markers[key].distance() * dbu:.2f} um "
              f"over {run(markers[key]):.2f} um")

    if args.markers:
        report = rdb.ReportDatabase(RULE)
        category = report.create_category(RULE)
        category.description = TEXT
        cell = report.create_cell(top.name)
        for pair in markers.values():
            item = report.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(pair.to_dtype(dbu))
        report.save(args.markers)

    if markers:
        fail(f"{len(markers)} of '{TEXT}' in {top.name}")
    print(f"PASS {RULE}: no space under {SPACE} um beside a TopMetal2 line wider than {WIDTH} um "
          f"over a run of more than {RUN} um, in {top.name}")


if __name__ == "__main__":
    main()

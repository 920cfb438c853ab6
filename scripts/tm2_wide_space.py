#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines in a GDS (the kit's rule TM2.bR).

The kit wants at least 5.0 um between TopMetal2 shapes where at least one of
the two lines is wider than 5.0 um and they run side by side for more than
50.0 um, outside inductor regions. The kit's KLayout deck writes this rule as
a separation between all of TopMetal2 and its wide part, which reports no
marker even for two 6 um lines 2 um apart over 200 um, so this script checks
it on its own terms:

- the drawn TopMetal2 (134/0) outside the inductor layer (27/0), merged;
- its wide part: what is left after shrinking by half of 5.0 um and growing
  back by as much, so every part wider than 5.0 um;
- every space under 5.0 um, as a projection, over more than 50.0 um of run;
- of those, each pair of which one edge lies on the wide part's outline.

It prints each marker's box in um and exits 1 on any marker, and also when
the top cell or the layer is missing or empty. --self-test runs the check on
cases drawn in memory, some broken and some met, and fails unless it finds a
marker in exactly the broken ones.
"""

import argparse
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def find_markers(layout, top):
    """The merged metal, its wide part, the spaces and the markers, or None
    where the cell has no TopMetal2."""
    dbu = layout.dbu

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(134, 0)
    if metal.is_empty():
        return None
    metal = (metal - region(27, 0)).merged()

    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    outline = wide.edges()

    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    run = RUN_UM / dbu
    markers = [pair for pair in pairs.each()
               if wide_run(pair.first, pair.second, outline) > run or wide_run(pair.second, pair.first, outline) > run]
    return metal, wide, pairs, markers


def wide_run(edge, other, outline):
    """The longest run beside other of one part of edge that lies on the wide
    part's outline, in database units. Parts apart are runs apart: a narrow
    line that several wide straps join has a run at each strap."""
    dx, dy = other.dx(), other.dy()
    length2 = dx * dx + dy * dy
    if length2 == 0:
        return 0.0
    longest = 0.0
    for part in (db.Edges([edge]) & outline).each():
        ends = [((p.x - other.p1.x) * dx + (p.y - other.p1.y) * dy) / length2 for p in (part.p1, part.p2)]
        low, high = max(min(ends), 0.0), min(max(ends), 1.0)
        if high > low:
            longest = max(longest, (high - low) * length2 ** 0.5)
    return longest


# Cases of the self test: boxes in um, and whether the rule is broken
CASES = [
    ("6 um lines 2 um apart over 200 um", [(0, 0, 200, 6), (0, 8, 200, 14)], True),
    ("a 2 um line 3 um from a 6 um line over 200 um", [(0, 0, 200, 6), (0, 9, 200, 11)], True),
    ("5.0 um lines 2 um apart over 200 um", [(0, 0, 200, 5), (0, 7, 200, 12)], False),
    ("6 um lines 5 um apart over 200 um", [(0, 0, 200, 6), (0, 11, 200, 17)], False),
    ("a 2 um line 3 um from a 6 um line over 40 um", [(0, 0, 200, 6), (0, 9, 40, 11)], False),
    ("2 um straps 3 um apart over 54 um, joined to a 6 um line",
     [(0, 0, 200, 6), (50, 6, 52, 60), (55, 6, 57, 60)], False),
    ("5.0 um lines 4 um apart over 200 um, a 10 um strap joined to one",
     [(0, 0, 200, 5), (0, 9, 200, 14), (80, -20, 90, 0)], False),
    ("a line 6 um wide for 60 um and 5.0 um for 140 um, 2 um from a 5.0 um line",
     [(0, 0, 60, 6), (60, 0, 200, 5), (0, 8, 200, 13)], True),
    ("a line 6 um wide for 40 um and 5.0 um for 160 um, 2 um from a 5.0 um line",
     [(0, 0, 40, 6), (40, 0, 200, 5), (0, 8, 200, 13)], False),
    ("5.0 um lines 4 um apart over 200 um, three 20 um straps 3 um apart joined to one",
     [(0, 0, 200, 5), (0, 9, 200, 14), (20, -30, 40, 0), (43, -30, 63, 0), (66, -30, 86, 0)], False),
]


def self_test():
    """Each case alone in a cell of its own: a marker exactly where the rule
    is broken."""
    failed = 0
    for name, boxes, broken in CASES:
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("case")
        layer = layout.layer(134, 0)
        for x0, y0, x1, y1 in boxes:
            cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
        markers = find_markers(layout, cell)[3]
        good = bool(markers) == broken
        failed += not good
        print(f"tm2_wide_space: self test {'passes' if good else 'FAILS'}: {name}: {len(markers)} markers, "
              f"{'broken' if broken else 'met'}")
    print(f"tm2_wide_space: self test {'FAIL' if failed else 'PASS'}, {len(CASES) - failed} of {len(CASES)} cases")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--self-test", action="store_true",
                        help="check the check on cases drawn here, each broken or met")
    parser.add_argument("--report", help="a text file for the markers")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.gds or not args.top:
        parser.error("a GDS and --top are needed")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"tm2_wide_space: FAIL, {args.gds} can't be read: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"tm2_wide_space: FAIL, no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    found = find_markers(layout, top)
    if found is None:
        print("tm2_wide_space: FAIL, no TopMetal2 shapes (134/0)")
        return 1
    metal, wide, pairs, markers = found

    lines = []
    for pair in markers:
        box = pair.bbox()
        lines.append(
            f"TM2.bR: space {pair.distance() * dbu:.2f} um over a run of "
            f"{min(pair.first.length(), pair.second.length()) * dbu:.2f} um, box "
            f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), "
            f"centre ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    summary = (f"tm2_wide_space: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
               f"{pairs.count()} spaces under {SPACE_UM} um over more than {RUN_UM} um, {len(markers)} markers")
    verdict = "tm2_wide_space: " + ("FAIL" if markers else "PASS")
    text = "\n".join(lines + [summary, verdict]) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Routed DEF with the chip's metal fill
"""Write the routed DEF with and without the metal fill of the chip GDS, the fill as a grounded net."""

import argparse
import re
import sys
import time

import klayout.db as db

from fill import CELL_MASTERS, FILLER, MACRO_MASTERS, METALS, PAD_MASTERS

START = time.time()
FILL_NET = "FILL_GROUND"


def log(message):
    print(f"[fill_def {time.time() - START:6.1f} s] {message}", flush=True)


def fill_shapes(path):
    """Metal fill of the GDS outside every cell, macro and pad, as DEF shapes in database units."""
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"FAIL: {path} has a database unit of {layout.dbu} um, not 0.001")
    top = layout.top_cell()
    shapes, counts = [], {}
    for metal, number in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index)
        for pattern in PAD_MASTERS + MACRO_MASTERS + CELL_MASTERS:
            iterator.unselect_cells(pattern)
        region = db.Region(iterator)
        region.merged_semantics = False
        for polygon in region.each():
            if polygon.is_box():
                box = polygon.bbox()
                shapes.append(f"      + RECT {metal} ( {box.left} {box.bottom} ) ( {box.right} {box.top} )\n")
            else:
                points = " ".join(f"( {point.x} {point.y} )" for point in polygon.each_point_hull())
                shapes.append(f"      + POLYGON {metal} {points}\n")
        counts[metal] = region.count()
    log(f"read {path}: " + ", ".join(f"{metal} {count}" for metal, count in counts.items()))
    return shapes


def write_defs(source, outputs):
    """Copy the DEF once for each output with the fill net added, and drop its FILLS section.

    Both copies carry the net, so that the extractions number every net alike.
    """
    targets = {path: open(path, "w") for path in outputs}
    in_fills = False
    seen_units = seen_nets = False
    with open(source) as lines:
        for line in lines:
            if line.startswith("FILLS "):
                in_fills = True
                continue
            if in_fills:
                in_fills = not line.startswith("END FILLS")
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                seen_units = True
                if line.split()[3] != "1000":
                    sys.exit(f"FAIL: {source} has {line.strip()}, not 1000 per um")
            match = re.match(r"SPECIALNETS (\d+) ;", line)
            if match:
                line = f"SPECIALNETS {int(match.group(1)) + 1} ;\n"
            if line.startswith("END SPECIALNETS"):
                seen_nets = True
                for target, shapes in outputs.items():
                    targets[target].write(f"    - {FILL_NET} + USE GROUND\n")
                    targets[target].writelines(shapes)
                    targets[target].write("      ;\n")
            for target in targets.values():
                target.write(line)
    for target in targets.values():
        target.close()
    if not seen_units or not seen_nets:
        sys.exit(f"FAIL: {source} has no distance units or no SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("gds", help="chip GDS with its fill")
    parser.add_argument("--bare", required=True, help="DEF to write with the fill net empty")
    parser.add_argument("--filled", required=True, help="DEF to write with the fill")
    parser.add_argument("--count", help="file to write the number of fill shapes to")
    args = parser.parse_args()

    shapes = fill_shapes(args.gds)
    if not shapes:
        sys.exit(f"FAIL: no metal fill in {args.gds}")
    write_defs(args.def_file, {args.bare: [], args.filled: shapes})
    if args.count:
        with open(args.count, "w") as target:
            target.write(f"{len(shapes)}\n")
    log(f"wrote {args.bare} and {args.filled}, {len(shapes)} fill shapes on {FILL_NET}")


if __name__ == "__main__":
    main()

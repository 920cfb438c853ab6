# Hand-off GDS, read back
# Run as: klayout -b -r scripts/views_check_gds.py -rd gds=GDS -rd lef=ABSTRACT

import re
import sys

import pya

# Take the die from the abstract
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"views-check: {gds}, top cells {' '.join(tops)}, {layout.cells()} cells, {layout.layers()} layers")

# Require one top named plb_chip that covers the die
if tops != ["plb_chip"]:
    print("views-check: FAIL the GDS must have the single top cell plb_chip")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"views-check: plb_chip spans ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")
if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height:
    print(f"views-check: FAIL the GDS does not cover the die of {width} x {height} um")
    sys.exit(1)

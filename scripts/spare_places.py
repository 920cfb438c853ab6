#!/usr/bin/env python3
"""Corners of the spare cell groups of a placed layout, from its DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    args = parser.parse_args()

    # Collect each group's cells
    component = re.compile(r"^\s*-\s+spare_g(\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    corners = {}
    with open(args.def_file) as handle:
        for line in handle:
            match = component.match(line)
            if match:
                index, x, y = int(match.group(1)), int(match.group(2)), int(match.group(3))
                low_x, low_y = corners.get(index, (x, y))
                corners[index] = (min(low_x, x), min(low_y, y))
    if not corners:
        sys.exit(f"spare_places: FAIL, no spare group in {args.def_file}")

    # Check that the groups' numbers follow their corners, as the flow numbers them
    numbers = sorted(corners)
    if numbers != list(range(len(numbers))):
        sys.exit(f"spare_places: FAIL, group numbers are not 0 to {len(numbers) - 1}")
    by_place = sorted(numbers, key=lambda index: (corners[index][1], corners[index][0]))
    if by_place != numbers:
        sys.exit("spare_places: FAIL, the groups' numbers do not follow their corners")

    with open(args.output, "w") as output:
        output.write(f"# Spare group corners in database units, from {args.source}\n")
        output.write("# Written by scripts/spare_places.py\n")
        for index in numbers:
            output.write(f"{index} {corners[index][0]} {corners[index][1]}\n")
    print(f"spare_places: {len(numbers)} groups written to {args.output}")


if __name__ == "__main__":
    main()

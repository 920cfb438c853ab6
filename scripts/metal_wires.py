#!/usr/bin/env python3
# Wire of the nets that differ between two routed DEFs, by layer

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    nets = {}
    for entry in body.split(";")[:-1]:
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if match:
            nets[match.group(1)] = entry
    return nets, units


# Length of each layer's segments in one net's routing
def lengths(entry, units):
    result = collections.Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(part)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                result[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return {layer: value / units for layer, value in result.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not changed:
        print("metal_wires: FAIL, no net differs between the two layouts")
        return 1
    totals = {"before": collections.Counter(), "after": collections.Counter()}
    for name in changed:
        for side, nets in (("before", before), ("after", after)):
            if name in nets:
                totals[side].update(lengths(nets[name], units))
    layers = sorted(set(totals["before"]) | set(totals["after"]))
    lines = [f"nets that differ: {len(changed)} ({', '.join(changed)})", "layer\tbefore_um\tafter_um\tadded_um"]
    for layer in layers:
        b = totals["before"][layer]
        a = totals["after"][layer]
        lines.append(f"{layer}\t{b:.1f}\t{a:.1f}\t{a - b:+.1f}")
    b = sum(totals["before"].values())
    a = sum(totals["after"].values())
    lines.append(f"total\t{b:.1f}\t{a:.1f}\t{a - b:+.1f}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"metal_wires: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

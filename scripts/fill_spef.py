#!/usr/bin/env python3
# Parasitics with the fill on part of the nets
"""Join two extractions of one layout, the clock nets from one and every other net from the other."""

import argparse
import re
import sys


def clock_nets(def_file):
    """Names of the DEF's nets that carry USE CLOCK."""
    names, name, in_nets = set(), None, False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            if "+ USE CLOCK" in line and name:
                names.add(name.replace("\\", ""))
    return names


def read_spef(path):
    """Header lines, the name map and each net's lines by its SPEF name."""
    header, names, nets = [], {}, {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    net = None
                continue
            if line.startswith("*D_NET"):
                net = [line]
                nets[line.split()[1]] = net
                continue
            if nets:
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*") and not re.match(r"\*\d+ ", line):
                section = None
            elif section == "names" and line.strip():
                key, value = line.split()[:2]
                names[key] = value
            header.append(line)
    if not nets:
        sys.exit(f"FAIL: no net in {path}")
    return header, names, nets


def write_spef(path, header, order, pick):
    with open(path, "w") as target:
        target.writelines(header)
        for key in order:
            target.writelines(pick(key))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bare", help="SPEF of the layout without fill")
    parser.add_argument("filled", help="SPEF of the same layout with fill")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, which marks the clock nets")
    parser.add_argument("--clock", required=True, help="SPEF to write with fill on the clock nets alone")
    parser.add_argument("--data", required=True, help="SPEF to write with fill on every other net")
    args = parser.parse_args()

    header, bare_names, bare = read_spef(args.bare)
    _, filled_names, filled = read_spef(args.filled)
    print(f"fill_spef: {len(bare)} nets in {args.bare}, {len(filled)} in {args.filled}", flush=True)

    # Insist on one numbering, since a net's lines name its neighbours' nodes
    if bare_names != filled_names or list(bare) != list(filled):
        sys.exit("FAIL: the two extractions number their nets or instances differently")

    clocks = clock_nets(args.def_file)
    keys = {key for key in bare if bare_names.get(key, key).replace("\\", "") in clocks}
    if not keys:
        sys.exit(f"FAIL: no clock net of {args.def_file} in {args.bare}")
    print(f"fill_spef: {len(keys)} clock nets of {len(clocks)} in the DEF", flush=True)

    write_spef(args.clock, header, bare, lambda key: filled[key] if key in keys else bare[key])
    write_spef(args.data, header, bare, lambda key: bare[key] if key in keys else filled[key])
    print(f"fill_spef: wrote {args.clock} and {args.data}", flush=True)


if __name__ == "__main__":
    main()

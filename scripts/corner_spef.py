#!/usr/bin/env python3
"""Corner parasitics from one extraction"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="nominal SPEF of the routed layout")
    parser.add_argument("output")
    parser.add_argument("--cap-scale", type=float, required=True,
                        help="capacitance factor of the corner (1.12 slow, 0.88 fast)")
    args = parser.parse_args()

    # Scale capacitance through the unit line, and drop the nets of top ports
    # The nets between a bond pad and its I/O cell carry the pad's own metal,
    # which the pad's Liberty pin capacitance already holds, so they are left
    # unannotated as in sign-off's extraction.
    unit_seen = False
    dropped = kept = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        net = []
        for line in source:
            if net:
                net.append(line)
                if line.startswith("*END"):
                    if any(entry.startswith("*P ") for entry in net):
                        dropped += 1
                    else:
                        kept += 1
                        target.writelines(net)
                    net = []
                continue
            if line.startswith("*D_NET"):
                net = [line]
                continue
            match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", line)
            if match:
                unit_seen = True
                line = f"*C_UNIT {float(match.group(1)) * args.cap_scale:g} {match.group(2)}\n"
            target.write(line)
        if net:
            sys.exit(f"FAIL: {args.spef} ends inside a net")
    if not unit_seen:
        sys.exit(f"FAIL: no C_UNIT line in {args.spef}")
    if kept == 0:
        sys.exit(f"FAIL: no net in {args.spef}")
    print(f"corner_spef: {kept} nets kept, {dropped} port nets left unannotated, capacitance x {args.cap_scale:g}")


if __name__ == "__main__":
    main()

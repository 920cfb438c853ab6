#!/usr/bin/env python3
"""Failing timing ends grouped by cause."""

import argparse
import re
import sys

# Groups by start and end, first match wins
GROUPS = [
    ("code reads", r"u_code\.u_macro", r"u_fetch"),
    ("collar compares", r"u_macro", r"u_collar"),
    ("scan inputs", r"^rx_data|^rx_iq", r"."),
    ("output ports", r".", r"^(dac_data|dac_iq|clean_data|clean_iq|pps_out)"),
    ("combiner sum", r"u_combiner\.(?!u_ramp)", r"u_combiner\.(?!u_ramp)"),
    ("CODE_LEN to A_ADDR", r"u_regs.*(code_len|length)", r"u_code\.u_macro/A_ADDR"),
    ("canceller", r"u_canceller", r"u_canceller"),
    ("message and ramp reads", r"u_(msg|ramp)\.u_macro", r"."),
    ("register fan-out", r"u_regs", r"."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in GROUPS:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    parser.add_argument("--worst", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the ends
    groups = {}
    with open(args.ends) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_groups: FAIL, line {number} of {args.ends} is not slack, start and end")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            groups.setdefault(classify(start, end), []).append((slack, start, end))

    # Write each group's count and worst end
    order = [name for name, _, _ in GROUPS] + ["other"]
    with open(args.output, "w") as output, open(args.worst, "w") as worst:
        total = sum(len(ends) for ends in groups.values())
        output.write(f"{total} ends\n")
        for name in order:
            ends = sorted(groups.get(name, []))
            if not ends:
                output.write(f"{name}: none\n")
                continue
            slack, start, end = ends[0]
            output.write(f"{name}: {len(ends)} ends, worst {slack:.3f} ns from {start} to {end}\n")
            worst.write(f"{name}\t{start}\t{end}\n")
    print(f"endpoint_groups: {total} ends in {len(groups)} groups")


if __name__ == "__main__":
    main()

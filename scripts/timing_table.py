#!/usr/bin/env python3
"""Final timing of the flow against sign-off"""

import argparse
import glob
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "capture", "bist"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="folder of the flow's MODE_CORNER.tsv files")
    parser.add_argument("--signoff", help="sign-off's report.json to compare against")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference in ns")
    parser.add_argument("--output", help="table to write as reStructuredText")
    args = parser.parse_args()

    # Read the flow's figures
    flow = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.timing_dir, f"{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"FAIL: {path} is missing")
            words = open(path).read().split()
            if len(words) != 3:
                sys.exit(f"FAIL: cannot read {path}")
            flow[mode, corner] = float(words[1]), float(words[2])

    # Read sign-off's figures
    figures = {}
    if args.signoff:
        report = json.load(open(args.signoff))
        figures = report.get("figures", {})

    rows = []
    worst = 0.0
    for mode in MODES:
        for corner, name in CORNERS.items():
            setup, hold = flow[mode, corner]
            row = [mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"]
            if args.signoff:
                keys = (f"setup_slack_{mode}_{name}_ns", f"hold_slack_{mode}_{name}_ns")
                if any(key not in figures for key in keys):
                    sys.exit(f"FAIL: sign-off's report has no {keys[0]} or {keys[1]}")
                signed = figures[keys[0]], figures[keys[1]]
                differences = setup - signed[0], hold - signed[1]
                worst = max(worst, abs(differences[0]), abs(differences[1]))
                row += [f"{signed[0]:+.3f}", f"{signed[1]:+.3f}",
                        f"{differences[0]:+.3f}", f"{differences[1]:+.3f}"]
            rows.append(row)

    # Print and write the table
    header = ["Mode", "Corner", "Setup, flow", "Hold, flow"]
    if args.signoff:
        header += ["Setup, sign-off", "Hold, sign-off", "Setup difference", "Hold difference"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    text = "\n".join(lines) + "\n"
    print(text)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    if args.signoff:
        verdict = "PASS" if worst <= args.tolerance else "FAIL"
        print(f"{verdict} timing_table: largest difference {worst:.3f} ns against {args.tolerance:.3f} ns")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()

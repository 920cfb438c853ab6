#!/usr/bin/env python3
# Slack with and without the metal fill
"""Table the worst setup slack at the slow corner and hold slack at the fast corner, with and without fill."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")

# Extractions of each check, the bound's last
SETUP = ("bare", "filled", "data")
HOLD = ("bare", "filled", "clock")


def read_slack(folder, variant, mode, corner):
    path = folder / variant / f"{mode}_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
    fields = path.read_text().split()
    if len(fields) != 3 or fields[0] != f"{mode}_{corner}":
        sys.exit(f"FAIL: {path} does not hold one row of {mode}_{corner}")
    return float(fields[1]), float(fields[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the fill timing, one subfolder for each extraction")
    parser.add_argument("--output", help="reStructuredText table to write")
    args = parser.parse_args()
    folder = Path(args.folder)

    rows, failures = [], []
    worst_setup = worst_hold = None
    for mode in MODES:
        setup = [read_slack(folder, variant, mode, "slow")[0] for variant in SETUP]
        hold = [read_slack(folder, variant, mode, "fast")[1] for variant in HOLD]
        setup_bound, hold_bound = min(setup), min(hold)
        setup_change, hold_change = setup_bound - setup[0], hold_bound - hold[0]
        rows.append([mode] + [f"{value:+.3f}" for value in setup] + [f"{setup_change:+.3f}"]
                    + [f"{value:+.3f}" for value in hold] + [f"{hold_change:+.3f}"])
        print(f"fill_timing: {mode} setup {setup[0]:+.3f} ns without fill, {setup_bound:+.3f} ns bound;"
              f" hold {hold[0]:+.3f} ns without fill, {hold_bound:+.3f} ns bound", flush=True)
        worst_setup = setup_change if worst_setup is None else min(worst_setup, setup_change)
        worst_hold = hold_change if worst_hold is None else min(worst_hold, hold_change)
        if setup_bound < 0:
            failures.append(f"{mode} setup {setup_bound:+.3f} ns")
        if hold_bound < 0:
            failures.append(f"{mode} hold {hold_bound:+.3f} ns")

    # Write the table in the form of the run records
    heads = ["Mode", "Setup, no fill", "Setup, fill", "Setup, fill on data", "Setup change",
             "Hold, no fill", "Hold, fill", "Hold, fill on clocks", "Hold change"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)

    if failures:
        print("FAIL fill_timing: slack below zero with fill: " + ", ".join(failures))
        return 1
    print(f"PASS fill_timing: largest change {worst_setup:+.3f} ns setup (slow), {worst_hold:+.3f} ns hold (fast)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

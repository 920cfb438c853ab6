#!/usr/bin/env python3
# Gate-level simulation with SDF delays, summed up
# Usage: sim_timed.py DELAYS:SCOPE=SDF FILE_LIST TOP [PLUSARGS...]
# Runs sim_gate_sdf.sh with every timing check violation written to a
# report, and ends the log with lines that start with "timed:": the cells
# that the SDF reached, each violation with its time, and their count. The
# exit status is the simulator's.

import os
import re
import subprocess
import sys
import tempfile

TOOLS = os.path.dirname(os.path.abspath(__file__))


def main():
    if len(sys.argv) < 4:
        print("usage: sim_timed.py DELAYS:SCOPE=SDF FILE_LIST TOP [PLUSARGS...]", file=sys.stderr)
        return 2
    sdf, files, top = sys.argv[1:4]
    with tempfile.TemporaryDirectory() as scratch:
        report = os.path.join(scratch, "violations.tsv")
        command = [os.path.join(TOOLS, "sim_gate_sdf.sh"), sdf, files, top, "-tchk_report", report] + sys.argv[4:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)

        # Cells that the SDF reached
        annotated = re.search(r"^\[sdf\] .*: cells (\d+)/(\d+) matched .*parse errors (\d+)", result.stdout, re.M)
        if annotated:
            print(f"timed: delays on {annotated.group(1)} of {annotated.group(2)} cells, "
                  f"{annotated.group(3)} parse errors")
        else:
            print("timed: delays on 0 of 0 cells, no annotation reported")

        # Violations in time order, the report's first line being its header
        rows = []
        if os.path.isfile(report):
            with open(report) as stream:
                rows = [line.rstrip("\n").split("\t") for line in stream.readlines()[1:] if line.strip()]
        for row in sorted(rows, key=lambda row: float(row[0])):
            print(f"timed: violation at {float(row[0]) / 1000:.3f} ns: {row[3]} {row[1]}, short by {row[7]} ps")
        print(f"timed: {len(rows)} violations" + ("" if os.path.isfile(report) else ", no report written"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

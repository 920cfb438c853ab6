#!/usr/bin/env python3
# Gate-level simulation with SDF delays, summed up
# Usage: sim_timed.py [--stop-ns NS] DELAYS:SCOPE=SDF FILE_LIST TOP [PLUSARGS...]
# Runs sim_gate_sdf.sh with every timing check violation written to a
# report, and ends the log with lines that start with "timed:": the cells
# that the SDF reached, the design's instances that it annotated, how the
# run ended, each violation with its time and the time of its reference
# event, and their count. The exit status is the simulator's.
#
# Poppy exits 1 when --stop-ns (its -timeout) ends a run before $finish,
# even with no error, so the "timed: stopped" line gives the status that the
# run had at that time.

import os
import re
import subprocess
import sys
import tempfile

TOOLS = os.path.dirname(os.path.abspath(__file__))


def main():
    arguments = sys.argv[1:]
    stop = []
    if arguments[:1] == ["--stop-ns"] and len(arguments) > 1:
        stop = ["-timeout", str(round(float(arguments[1]) * 1000))]
        arguments = arguments[2:]
    if len(arguments) < 3:
        print("usage: sim_timed.py [--stop-ns NS] DELAYS:SCOPE=SDF FILE_LIST TOP [PLUSARGS...]", file=sys.stderr)
        return 2
    sdf, files, top = arguments[:3]
    with tempfile.TemporaryDirectory() as scratch:
        report = os.path.join(scratch, "violations.tsv")
        status = os.path.join(scratch, "status.txt")
        command = [os.path.join(TOOLS, "sim_gate_sdf.sh"), sdf, files, top, "-tchk_report", report,
                   "--status", status, "--status-ended"] + stop + arguments[3:]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)

        # Cells that the SDF reached
        annotated = re.search(r"^\[sdf\] .*: cells (\d+)/(\d+) matched .*parse errors (\d+)", result.stdout, re.M)
        if annotated:
            print(f"timed: delays on {annotated.group(1)} of {annotated.group(2)} cells, "
                  f"{annotated.group(3)} parse errors")
        else:
            print("timed: delays on 0 of 0 cells, no annotation reported")

        # Instances of the design that the SDF reached, fully or in part
        # A cell left out of the SDF still matches every cell that the file
        # names, so only Poppy's coverage count shows it.
        coverage = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                             r"\((\d+) partial, (\d+) not", result.stdout)
        if coverage:
            print(f"timed: {coverage.group(1)} of {coverage.group(2)} instances fully annotated, "
                  f"{coverage.group(3)} in part, {coverage.group(4)} not at all")
        else:
            print("timed: no instance coverage reported")

        # How the run ended: "ran" or "stopped" with the run's own status, then
        # "finish" or "timeout" with the time in ticks of 1 ps
        ended = open(status).read().split() if os.path.isfile(status) else []
        if len(ended) == 4 and ended[2] == "finish":
            print(f"timed: finished at {int(ended[3]) / 1000:.3f} ns, status {ended[1]}")
        elif len(ended) == 4 and ended[2] == "timeout":
            print(f"timed: stopped at the time limit, {int(ended[3]) / 1000:.3f} ns, status {ended[1]}")
        else:
            print(f"timed: end of run not reported ({' '.join(ended) or 'no status'})")

        # Violations in time order, the report's first line being its header
        rows = []
        if os.path.isfile(report):
            with open(report) as stream:
                rows = [line.rstrip("\n").split("\t") for line in stream.readlines()[1:] if line.strip()]
        for row in sorted(rows, key=lambda row: float(row[0])):
            print(f"timed: violation at {float(row[0]) / 1000:.3f} ns: {row[3]} {row[1]}, short by {row[7]} ps, "
                  f"reference at {float(row[4]) / 1000:.3f} ns")
        print(f"timed: {len(rows)} violations" + ("" if os.path.isfile(report) else ", no report written"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

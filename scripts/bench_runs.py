#!/usr/bin/env python3
"""Runs of an own testbench on the RTL with the simulator, each judged by its verdict line."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="bench top, as in its [[extra_bench]] entry")
    parser.add_argument("--label", default="bench-runs", help="name that starts every line of the report")
    parser.add_argument("--period", default="10", help="core clock period in ns")
    parser.add_argument("--out", default=None, help="folder of the file list and the logs")
    parser.add_argument("runs", nargs="+", help="values of +test")
    options = parser.parse_args()
    label = options.label

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    out = options.out or os.path.join(ROOT, "build", label)
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))

    # Take the bench's files from its sign-off entry
    with open(os.path.join(ROOT, "signoff", "plb_design.toml"), "rb") as handle:
        benches = [bench for bench in tomllib.load(handle).get("extra_bench", []) if bench["top"] == options.top]
    if len(benches) != 1:
        print(f"{label}: FAIL, no single [[extra_bench]] entry for {options.top}")
        return 1
    unknown = [run for run in options.runs if f"+test={run}" not in benches[0]["plusargs"]]
    if unknown:
        print(f"{label}: FAIL, {', '.join(unknown)} not among the runs of {options.top}")
        return 1
    files = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    files += [os.path.join(ROOT, path) for path in design["files"] + benches[0]["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"{label}: FAIL, missing {', '.join(missing)}")
        return 1
    with open(os.path.join(out, "files.f"), "w") as stream:
        stream.write("\n".join(files) + "\n")

    # Run each case and judge it by its last verdict line
    simulator = os.path.join(ROOT, "tools", "sim_rtl.sh")
    failed = []
    for run in options.runs:
        log = os.path.join(out, f"{run}.log")
        print(f"{label}: running {run}", flush=True)
        with open(log, "w") as stream:
            status = subprocess.run([simulator, os.path.join(out, "files.f"), options.top, "+define+FUNCTIONAL",
                                     f"+test={run}", f"+period_ns={options.period}"], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        text = open(log, errors="replace").read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        mismatches = len(re.findall(r"MISMATCH", text))
        if status != 0 or verdicts != ["PASS"]:
            failed.append(run)
            print(f"{label}: {run} failed (simulator exit {status}, verdicts {verdicts or 'none'}, "
                  f"{mismatches} mismatch lines), log {log}")
        else:
            print(f"{label}: {run} passed")
    if failed:
        print(f"{label}: FAIL in {', '.join(failed)}")
        return 1
    print(f"{label}: PASS in {', '.join(options.runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

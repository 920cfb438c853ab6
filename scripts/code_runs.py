#!/usr/bin/env python3
"""Second testbench's code read runs on the RTL (review row S2)."""

import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["code_start", "code_mem_sel", "code_short_word"]
TOP = "plb_increment_tb"


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    out = os.path.join(ROOT, "build", "code_runs")
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))

    # Take the bench's files from its sign-off entry
    with open(os.path.join(ROOT, "signoff", "plb_design.toml"), "rb") as handle:
        benches = [bench for bench in tomllib.load(handle).get("extra_bench", []) if bench["top"] == TOP]
    if len(benches) != 1:
        print(f"code-runs: FAIL, no single [[extra_bench]] entry for {TOP}")
        return 1
    files = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    files += [os.path.join(ROOT, path) for path in design["files"] + benches[0]["files"]]
    with open(os.path.join(out, "files.f"), "w") as stream:
        stream.write("\n".join(files) + "\n")

    # Run each case and judge it by its last verdict line
    simulator = os.path.join(ROOT, "tools", "sim_rtl.sh")
    failed = []
    for run in RUNS:
        log = os.path.join(out, f"{run}.log")
        print(f"code-runs: running {run}", flush=True)
        with open(log, "w") as stream:
            status = subprocess.run([simulator, os.path.join(out, "files.f"), TOP, "+define+FUNCTIONAL",
                                     f"+test={run}", "+period_ns=10"], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        text = open(log, errors="replace").read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        mismatches = len(re.findall(r"MISMATCH", text))
        if status != 0 or verdicts != ["PASS"]:
            failed.append(run)
            print(f"code-runs: {run} failed (simulator exit {status}, verdicts {verdicts or 'none'}, "
                  f"{mismatches} mismatch lines), log {log}")
        else:
            print(f"code-runs: {run} passed")
    if failed:
        print(f"code-runs: FAIL in {', '.join(failed)}")
        return 1
    print("code-runs: PASS, every code read run matches the model with the read data hidden from the first edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Memory test figures for the run record"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIMIT = 20000
MEMORIES = ["code 0", "code 1", "code 2", "code 3", "message 0", "message 1", "message 2", "message 3",
            "ramp", "delay"]
MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def judge(label, text, complete=True):
    """Take the cycle count and status of the first memory test from a log of the bench's bist run."""
    lines, failures = [], []
    figure = re.search(r"^FIGURE bist_cycles (\d+)$", text, re.M)
    done = re.search(r"^.*bist: memory test done after (\d+) cycles with TAP traffic, status ([0-9a-fA-FxXzZ]+)$",
                     text, re.M)
    if not figure or not done:
        return [f"{label}: no memory test result in the log"], [f"{label}: no result"]
    lines += [figure.group(0).strip(), done.group(0).strip()]
    cycles = int(done.group(1))
    if cycles >= LIMIT:
        failures.append(f"{label}: {cycles} cycles, the limit is {LIMIT}")
    if not re.fullmatch(r"[0-9a-fA-F]+", done.group(2)):
        failures.append(f"{label}: status {done.group(2)} is not all known")
        status = None
    else:
        status = int(done.group(2), 16)

    # Decode BIST_STATUS: DONE, FAIL and one fail bit for each memory
    if status is not None:
        fails = [f"{name} {(status >> (2 + n)) & 1}" for n, name in enumerate(MEMORIES)]
        lines.append(f"{label}: DONE {status & 1}, FAIL {(status >> 1) & 1}, memory fail bits: {', '.join(fails)}")
        if status != 0x001:
            failures.append(f"{label}: status {status:03x}, expected 001")
    mismatches = re.findall(r"^.*MISMATCH.*$", text, re.M)
    lines += [line.strip() for line in mismatches[:5]]
    if mismatches:
        failures.append(f"{label}: {len(mismatches)} mismatches")
    if complete:
        verdict = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
        lines.append(verdict.group(0) if verdict else f"{label}: no verdict")
        if not verdict or verdict.group(1) != "PASS":
            failures.append(f"{label}: the run did not pass")
    lines.append(f"{label}: {cycles} cycles from the first TCK cycle of the test to the status read showing DONE"
                 + (", pass" if not failures else ", FAIL"))
    return lines, failures


def signoff_logs(gatesim):
    paths = sorted(glob.glob(os.path.join(gatesim, "final", "run.test=bist.*.log")))
    return [path for path in paths if not path.endswith(".cmd")]


def delay_run(label, netlist, delays, sdf, args):
    """Run the bench's bist run on the netlist with SDF delays, up to the end of its first memory test."""
    files = [os.path.join(ROOT, "rtl/plb_pkg.sv")]
    files += [os.path.join(ROOT, "tb", name) for name in ("plb_spi_host.sv", "plb_jtag_host.sv", "plb_tb.sv")]
    files += [netlist,
              os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
              os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
              os.path.join(PDK, "sg13g2_io/verilog/sg13g2_io.v"),
              os.path.join(PDK, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(PDK, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    files += [os.path.join(PDK, f"sg13g2_sram/verilog/{macro}.v") for macro in MACROS]
    for path in files + [sdf]:
        if not os.path.isfile(path):
            return [f"{label}: {path} not found"], [f"{label}: missing input"]
    file_list = os.path.join(args.out, f"{label}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # The run stops after the first memory test; its later parts sweep resets across status reads.
    command = args.sdf_simulator.split() + [f"{delays}:plb_tb.dut={sdf}", file_list, "plb_tb",
                                            "-timeout", str(int(args.stop_ns * 1000)),
                                            "-tchk_report", os.path.join(args.out, f"{label}.tchk"),
                                            "+test=bist", "+period_ns=10"]
    log = os.path.join(args.out, f"{label}.log")
    print(f"Simulating {label}: {netlist}, {delays} delays of {sdf}, to {args.stop_ns:.0f} ns")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{label}: simulator did not run: {error}"], [f"{label}: did not run"]
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout)
    lines, failures = judge(label, result.stdout, complete=False)
    annotated = re.search(r"^\[sdf\].*$", result.stdout, re.M)
    lines = [annotated.group(0) if annotated else f"{label}: no SDF annotation reported"] + lines
    if not annotated or not re.search(r"cells (\d+)/\1 matched .*parse errors 0", annotated.group(0)):
        failures.append(f"{label}: SDF not annotated on every cell")

    # Judge timing checks from the bench's start line on
    # Before it the bench applies both resets twice while every input settles
    # from the simulator's start, so violations there are counted apart.
    started = re.search(r"^\[\s*([\d.]+) ns\] bist: start", result.stdout, re.M)
    report = os.path.join(args.out, f"{label}.tchk")
    if not started or not os.path.isfile(report):
        failures.append(f"{label}: no start line or no timing check report")
    else:
        start_ps = float(started.group(1)) * 1000
        rows = [line.split("\t") for line in open(report).read().splitlines()[1:] if line.strip()]
        early = [row for row in rows if float(row[0]) < start_ps]
        late = [row for row in rows if float(row[0]) >= start_ps]
        lines.append(f"{label}: {len(late)} timing check violations from the start line at {started.group(1)} ns on, "
                     f"{len(early)} before it, in the first {max([float(row[0]) for row in early] or [0]) / 1000:.1f} ns")
        lines += [f"  {row[3]} {row[1].removeprefix('plb_tb.dut.')} at {float(row[0]) / 1000:.3f} ns, short by "
                  f"{row[7]} ps" for row in (late or early)[:3]]
        if late:
            failures.append(f"{label}: {len(late)} timing check violations after the start")
    lines.append(f"{label}: simulator exit {result.returncode}, {time.time() - start:.0f} s, log {log}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Take the memory test's cycles and status from the gate-level "
                                                 "logs of the bench's bist run, and optionally run it with delays.")
    parser.add_argument("--gatesim", default=os.path.join(ROOT, "build/signoff/plb/gatesim"),
                        help="the gatesim folder of a sign-off output")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/bist_sim"))
    parser.add_argument("--netlist", help="routed netlist for the runs with delays")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=DELAYS:FILE",
                        help="run with delays from an SDF file, e.g. slow=max:slow.sdf")
    parser.add_argument("--sdf-simulator", default=os.path.join(ROOT, "tools/sim_gate_sdf.sh"))
    parser.add_argument("--stop-ns", type=float, default=180000.0, help="end of the runs with delays")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run with delays")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    record, failures = [], []

    # Logs of sign-off's runs on the final netlist, which have no delays
    logs = signoff_logs(args.gatesim)
    if not logs:
        print(f"FAIL: no log of the bist run under {args.gatesim}/final")
        return 1
    for path in logs:
        label = "final netlist, zero delay, " + re.search(r"run\.test=bist\.(\w+)\.log$", path).group(1)
        record.append(f"log {os.path.relpath(path, ROOT)}")
        lines, missed = judge(label, open(path, errors="replace").read())
        record += lines
        failures += missed

    # Runs with the delays of each corner
    for item in args.sdf:
        if not args.netlist:
            print("FAIL: --sdf needs --netlist")
            return 1
        corner, _, rest = item.partition("=")
        delays, _, path = rest.partition(":")
        lines, missed = delay_run(f"bist_{corner}", args.netlist, delays, path, args)
        record += lines
        failures += missed

    verdict = "FAIL: " + "; ".join(failures) if failures else "PASS: memory test on the final netlist"
    record.append(verdict)
    for line in record:
        print(line)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

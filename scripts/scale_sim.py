#!/usr/bin/env python3
"""DAC_SCALE writes on a routed netlist"""

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_timing  # noqa: E402
import scan_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "plb_increment_tb"
SPI_FIRST_STAGE = re.compile(r"\.u_spi\.u_sync\.stage1_q\[\d+\]")


def bench_files():
    """The second bench's files, as its sign-off entry lists them."""
    with open(os.path.join(ROOT, "signoff", "plb_design.toml"), "rb") as handle:
        benches = [bench for bench in tomllib.load(handle).get("extra_bench", []) if bench["top"] == TOP]
    if len(benches) != 1:
        raise SystemExit(f"FAIL: no single [[extra_bench]] entry for {TOP}")
    return benches[0]["files"]


BENCH = bench_files()


def judge(label, text, timed, period_ns):
    """Lines for the record and the failures of one run's log."""
    lines, failures = [], []

    # Check the period, because the bench runs at 10 ns when it cannot read +period_ns
    clock = re.search(r"^\[.*\] dac_scale: start, clock period ([\d.]+) ns$", text, re.M)
    if not clock or abs(float(clock.group(1)) - period_ns) > 1e-6:
        failures.append(f"{label}: the bench did not run at {period_ns} ns")
        lines.append(clock.group(0) if clock else f"{label}: no start line")

    mismatches = re.findall(r"^MISMATCH.*$", text, re.M)
    lines += mismatches[:6]
    if len(mismatches) > 6:
        lines.append(f"... {len(mismatches) - 6} more MISMATCH lines")
    total = re.search(r"^\[.*\] dac_scale: \d+ DAC samples compared.*$", text, re.M)
    if total:
        lines.append(total.group(0))
    verdict = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
    lines.append(verdict.group(0) if verdict else f"{label}: no verdict")
    if not verdict or verdict.group(1) != "PASS":
        failures.append(f"{label}: the run did not pass")

    # Delays on every cell, and no timing check violated once the bench has started
    if timed:
        annotated = re.search(r"^timed: delays on (\d+) of (\d+) cells, (\d+) parse errors$", text, re.M)
        lines.append(annotated.group(0) if annotated else f"{label}: no annotation summary")
        if not annotated or annotated.group(1) != annotated.group(2) or annotated.group(3) != "0":
            failures.append(f"{label}: SDF not annotated on every cell")
        covered = re.search(r"^timed: \d+ of \d+ instances fully annotated, \d+ in part, (\d+) not at all$", text, re.M)
        lines.append(covered.group(0) if covered else f"{label}: no instance coverage")
        if not covered or covered.group(1) != "0":
            failures.append(f"{label}: SDF missing on {covered.group(1) if covered else 'unknown'} instances")
        started = re.search(r"^\[\s*([\d.]+) ns\] dac_scale: start", text, re.M)
        count = re.search(r"^timed: (\d+) violations$", text, re.M)
        if not started or not count:
            failures.append(f"{label}: no start line or no violation count")
        else:
            start_ns = float(started.group(1))
            found = re.findall(r"^(timed: violation at ([\d.]+) ns: .*)$", text, re.M)
            times = [(float(time_ns), line) for line, time_ns in found]
            early = [line for time_ns, line in times if time_ns < start_ns]
            late = [line for time_ns, line in times if time_ns >= start_ns]

            # Count the violations at the SPI synchronizer's first stage without failing
            # them. It samples free-running pins, so at 8 ns some spi_sclk edges fall in
            # its setup window, and the checks only report, so the stage takes either value.
            sampled = [line for line in late if SPI_FIRST_STAGE.search(line)]
            late = [line for line in late if not SPI_FIRST_STAGE.search(line)]
            lines.append(f"{label}: {len(late)} timing check violations from the start line at {start_ns} ns on, "
                         f"{len(early)} before it, {len(sampled)} at the first stage of the SPI synchronizer")
            lines += (late or early)[:3]
            if late:
                failures.append(f"{label}: {len(late)} timing check violations after the start")
    return lines, failures


def simulate(label, command, out, timeout):
    log = os.path.join(out, f"{label}.log")
    print(f"Simulating {label} ({' '.join(command[-2:])})", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{label}: the simulator did not run: {error}"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout)
    return result.stdout, f"{label}: simulator exit {result.returncode}, {time.time() - start:.0f} s, log {log}"


def main():
    parser = argparse.ArgumentParser(description="Run the increment bench's dac_scale run on a routed netlist, "
                                                 "with no delay and with the delays of SDF files.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of plb_chip")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="clk period of the speed grade, 8 for 125 MHz and 10 for 100 MHz")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/scale_sim"))
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/sim_gate.sh"),
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--timed-simulator", default=os.path.join(ROOT, "tools/sim_timed.py"),
                        help="command that takes DELAYS:SCOPE=SDF, then what --simulator takes")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=DELAYS:FILE",
                        help="also run with delays from an SDF file, e.g. slow=max:slow.sdf")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--sdf-as-written", action="store_true",
                        help="keep the SDF's pulse limits on the forwarded clock pads")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    record = [f"netlist {args.netlist}", f"clk period {args.period_ns:g} ns"]
    plusargs = ["+test=dac_scale", f"+period_ns={args.period_ns:g}"]

    # Write the file list and the SDF copies
    try:
        for path in [args.netlist] + [item.partition(":")[2] for item in args.sdf]:
            if not os.path.isfile(path):
                raise OSError(f"{path} not found")
        text = open(args.netlist).read()
        files = [os.path.join(ROOT, name) for name in BENCH] + [os.path.abspath(args.netlist)]
        files += scan_sim.model_files(text)
        for path in files:
            if not os.path.isfile(path):
                raise OSError(f"{path} not found")
        files += scan_sim.physical_stubs(text, files[len(BENCH):], args.out)
        sdf = []
        for item in args.sdf:
            corner, _, rest = item.partition("=")
            delays, _, path = rest.partition(":")
            if not args.sdf_as_written:
                path = gate_timing.clock_pad_sdf(path, args.out)
                print(f"SDF of {corner} with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}: {path}")
            sdf.append((corner, delays, os.path.abspath(path)))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: DAC_SCALE simulation: {error}")
        return 1
    file_list = os.path.join(args.out, "scale.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    record.append("SDF as written" if args.sdf_as_written else
                  f"SDF copies with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}")

    # Without and with delays
    runs = [("scale", args.simulator.split() + [file_list, TOP] + plusargs, False)]
    for corner, delays, path in sdf:
        command = args.timed_simulator.split() + [f"{delays}:{TOP}.dut={path}", file_list, TOP]
        runs.append((f"scale_{corner}", command + plusargs, True))
    failed = []
    for label, command, timed in runs:
        text, summary = simulate(label, command, args.out, args.timeout)
        if text is None:
            lines, failures = [], [summary]
        else:
            lines, failures = judge(label, text, timed, args.period_ns)
        lines.append(summary)
        for line in lines:
            print("  " + line, flush=True)
        record += [f"{label}: {'zero delay' if not timed else command[len(args.timed_simulator.split())]}"] + lines
        if failures:
            failed.append(label)

    verdict = (f"FAIL: DAC_SCALE simulation at {args.period_ns:g} ns: {', '.join(failed)}" if failed
               else f"PASS: DAC_SCALE writes on the netlist at {args.period_ns:g} ns")
    record.append(verdict)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

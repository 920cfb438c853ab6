#!/usr/bin/env python3
"""Memory test figures for the run record"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_timing  # noqa: E402
import scale_sim  # noqa: E402
import workload_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "plb_tb"
LIMIT = 20000
MEMORIES = ["code 0", "code 1", "code 2", "code 3", "message 0", "message 1", "message 2", "message 3",
            "ramp", "delay"]


def judge(label, text, period_ns, complete=True):
    """Take the cycle count and status of the first memory test from a log of the bench's bist run."""
    lines, failures = [], []
    started = re.search(r"^\[\s*([\d.]+) ns\] bist: start, clock period ([\d.]+) ns$", text, re.M)
    lines.append(started.group(0) if started else f"{label}: no start line")
    if not started or abs(float(started.group(2)) - period_ns) > 1e-6:
        failures.append(f"{label}: the bench did not start at {period_ns:g} ns")
    figure = re.search(r"^FIGURE bist_cycles (\d+)$", text, re.M)
    done = re.search(r"^.*bist: memory test done after (\d+) cycles with TAP traffic, status ([0-9a-fA-FxXzZ]+)$",
                     text, re.M)
    if not figure or not done:
        return lines + [f"{label}: no memory test result in the log"], failures + [f"{label}: no result"]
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


def zero_delay_run(file_list, args):
    """Run the whole bist run on the netlist without delays."""
    label = "bist"
    command = args.simulator.split() + [file_list, TOP, "+test=bist", f"+period_ns={args.period_ns:g}"]
    text, summary = scale_sim.simulate(label, command, args.out, args.timeout)
    if text is None:
        return [summary], [summary]
    lines, failures = judge(f"final netlist, zero delay, {label}", text, args.period_ns)
    if not re.search(r"simulator exit 0,", summary):
        failures.append(f"{label}: the simulator did not end with status 0")
    return [f"{label}: zero delay"] + lines + [summary], failures


def delay_run(label, file_list, delays, sdf, nets, args):
    """Run the bench's bist run on the netlist with SDF delays, up to the end of its first memory test."""
    history = os.path.join(args.out, f"{label}_resets.txt")
    if os.path.exists(history):
        os.remove(history)

    # Stop after the first memory test, because the later parts sweep resets across status reads
    # The time limit ends the run before the bench's $finish, so the simulator
    # exits 1, and the status that the run had at the limit is judged instead.
    command = args.timed_simulator.split() + ["--stop-ns", f"{args.stop_ns:g}", f"{delays}:{TOP}.dut={sdf}",
                                              file_list, TOP, "--top", gate_timing.PROBE, "+test=bist",
                                              f"+period_ns={args.period_ns:g}", f"+reset_probe={history}"]
    text, summary = scale_sim.simulate(label, command, args.out, args.timeout)
    if text is None:
        return [summary], [summary]
    lines, failures = judge(label, text, args.period_ns, complete=False)

    # Check that the SDF reached every cell and every instance
    annotated = re.search(r"^timed: delays on (\d+) of (\d+) cells, (\d+) parse errors$", text, re.M)
    covered = re.search(r"^timed: (\d+) of (\d+) instances fully annotated, (\d+) in part, (\d+) not at all$",
                        text, re.M)
    lines = [f"{label}: {delays} delays of {sdf}",
             annotated.group(0) if annotated else f"{label}: no annotation summary",
             covered.group(0) if covered else f"{label}: no instance coverage"] + lines
    if not annotated or annotated.group(1) != annotated.group(2) or annotated.group(3) != "0":
        failures.append(f"{label}: SDF not matched on every cell it names")
    if not covered or covered.group(4) != "0":
        failures.append(f"{label}: SDF missing on {covered.group(4) if covered else 'unknown'} instances")

    # Check how the run ended
    stopped = re.search(r"^timed: stopped at the time limit, ([\d.]+) ns, status (\d+)$", text, re.M)
    finished = re.search(r"^timed: finished at ([\d.]+) ns, status (\d+)$", text, re.M)
    ended = stopped or finished
    lines.append(ended.group(0) if ended else f"{label}: end of the run not reported")
    exit_code = re.search(r"simulator exit (-?\d+),", summary)
    expected = "1" if stopped else "0"
    if not ended or ended.group(2) != "0" or not exit_code or exit_code.group(1) != expected:
        failures.append(f"{label}: the run ended with an error")

    # Judge timing checks from the bench's start line on
    # Before it the bench pulses both resets twice while every input settles
    # from the start of the simulation, so violations there are counted apart.
    started = re.search(r"^\[\s*([\d.]+) ns\] bist: start", text, re.M)
    if not started or not re.search(r"^timed: \d+ violations$", text, re.M):
        failures.append(f"{label}: no start line or no violation count")
    else:
        resets = gate_timing.reset_history(history, nets, TOP)
        late, found = workload_sim.violations(label, text, float(started.group(1)), resets)
        lines += found
        if late:
            failures.append(f"{label}: {len(late)} timing check violations after the start")
    lines.append(summary)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Run the bench's bist run on a routed netlist with no delay and "
                                                 "with SDF delays, or take its figures from sign-off's logs.")
    parser.add_argument("--gatesim", help="the gatesim folder of a sign-off output, whose zero-delay logs of the "
                                          "bist run are read in place of a zero-delay run of --netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/bist_sim"))
    parser.add_argument("--netlist", help="routed netlist for the runs")
    parser.add_argument("--period-ns", type=float, default=10.0, help="clk period of bist mode")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=DELAYS:FILE",
                        help="run with delays from an SDF file, e.g. slow=max:slow.sdf")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/sim_gate.sh"),
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--timed-simulator", default=os.path.join(ROOT, "tools/sim_timed.py"),
                        help="command that takes --stop-ns NS and DELAYS:SCOPE=SDF, then what --simulator takes")
    parser.add_argument("--stop-ns", type=float, default=180000.0, help="end of the runs with delays")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--sdf-as-written", action="store_true",
                        help="keep the SDF's pulse limits on the forwarded clock pads")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    record, failures = [f"clk period {args.period_ns:g} ns"], []
    if not args.gatesim and not args.netlist:
        print("FAIL: memory test record: give --gatesim, --netlist or both")
        return 1

    # Write the file lists and the reset probe
    file_list = None
    if args.netlist:
        record.insert(0, f"netlist {args.netlist}")
        try:
            file_list = workload_sim.write_file_list(args.netlist, os.path.join(args.out, "bist.f"))
            nets = gate_timing.reset_nets(open(args.netlist).read())
            probe = gate_timing.write_reset_probe(nets, TOP, os.path.join(args.out, "reset_probe.sv"))
            timed_list = os.path.join(args.out, "bist_timed.f")
            with open(timed_list, "w") as stream:
                stream.write(open(file_list).read() + probe + "\n")
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL: memory test record: {error}")
            return 1

    # Take the zero-delay figures from sign-off's logs, or else run the netlist
    if args.gatesim:
        logs = signoff_logs(args.gatesim)
        if not logs:
            failures.append(f"no log of the bist run under {args.gatesim}/final")
        for path in logs:
            label = "final netlist, zero delay, " + re.search(r"run\.test=bist\.(\w+)\.log$", path).group(1)
            record.append(f"log {os.path.relpath(path, ROOT)}")
            lines, missed = judge(label, open(path, errors="replace").read(), args.period_ns)
            record += lines
            failures += missed
    else:
        lines, missed = zero_delay_run(file_list, args)
        record += lines
        failures += missed

    # Run with the delays of each corner
    if args.sdf and not file_list:
        print("FAIL: --sdf needs --netlist")
        return 1
    if args.sdf:
        record.append(f"reset probe on the RESET_B nets of {len(nets)} flops ({len(set(nets.values()))} nets)")
        record.append("SDF as written" if args.sdf_as_written else
                      f"SDF copies with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}")
    for item in args.sdf:
        corner, _, rest = item.partition("=")
        delays, _, path = rest.partition(":")
        label = f"bist_{corner}"
        try:
            if not os.path.isfile(path):
                raise OSError(f"{path} not found")
            if not args.sdf_as_written:
                path = gate_timing.clock_pad_sdf(path, args.out)
                print(f"SDF of {corner} with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}: {path}")
        except (OSError, ValueError) as error:
            record.append(f"{label}: {error}")
            failures.append(f"{label}: no SDF")
            continue
        lines, missed = delay_run(label, timed_list, delays, os.path.abspath(path), nets, args)
        record += lines
        failures += missed

    verdict = ("FAIL: " + "; ".join(failures) if failures
               else f"PASS: memory test on the final netlist at {args.period_ns:g} ns")
    record.append(verdict)
    for line in record:
        print(line)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

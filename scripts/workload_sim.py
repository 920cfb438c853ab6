#!/usr/bin/env python3
"""Workload on a routed netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_timing  # noqa: E402
import scale_sim  # noqa: E402
import scan_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "plb_tb"
BENCH = ["rtl/plb_pkg.sv", "tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_tb.sv"]
RATES = ["dac_cycles_per_sample", "clean_cycles_per_sample"]

# Timing checks that are counted and not failed
# Each is the first stage of a synchronizer of a pin that no clock of the chip
# times. Its flops sample the pin at any phase, so a setup or hold check there
# will fail now and then, and the stage behind it gives the value a cycle to
# settle.
# The release of rst_n into a reset synchronizer is as free as a pin: its
# first stage takes a tied high at one edge or the next, and its second stage
# still holds and takes the first stage's low at that edge, so a recovery or
# removal check at either stage changes nothing behind them.
EXEMPT = [
    (re.compile(r"\.u_spi\.u_sync\.stage1_q\[\d+\]"), "first stage of the SPI synchronizer (spi_sclk, spi_cs_n, spi_mosi)"),
    (re.compile(r"\.u_pps_sync\.stage1_q\$"), "first stage of the PPS synchronizer (pps_in)"),
    (re.compile(r"\$(recovery|removal) \S*\.u_clocks\.u_(core|rx|tck)_reset\.stage[12]_q\$"),
     "release of rst_n into a reset synchronizer (recovery and removal)"),
]


def write_file_list(netlist, path):
    """Write the main bench, the netlist and the kit's models into a file list, as sign-off builds the bench."""
    if not os.path.isfile(netlist):
        raise OSError(f"{netlist} not found")
    text = open(netlist).read()
    files = [os.path.join(ROOT, name) for name in BENCH] + [os.path.abspath(netlist)]
    files += scan_sim.model_files(text)
    for name in files:
        if not os.path.isfile(name):
            raise OSError(f"{name} not found")
    files += scan_sim.physical_stubs(text, files[len(BENCH):], os.path.dirname(path))
    with open(path, "w") as stream:
        stream.write("\n".join(files) + "\n")
    return path


def violations(label, text, start_ns, resets=None, gates=None):
    """Violations from the start line on that fail, and lines for the record.

    resets holds the changes at the RESET_B pins of the reset flops, from the
    reset probe, and gates the flops behind each clock gate. Without resets no
    violation is set apart as inside a reset.
    """
    found = [(float(time_ns), line) for line, time_ns in
             re.findall(r"^(timed: violation at ([\d.]+) ns: .*)$", text, re.M)]
    early = [line for time_ns, line in found if time_ns < start_ns]
    late = [line for time_ns, line in found if time_ns >= start_ns]
    exempt = {reason: [line for line in late if pattern.search(line)] for pattern, reason in EXEMPT}
    late = [line for line in late if not any(pattern.search(line) for pattern, _ in EXEMPT)]

    # Set apart the checks at data inputs of flops held in reset
    # A flop whose RESET_B is low ignores D, SCD and SCE, so a setup or hold
    # check there cannot change its state. It is set apart only when RESET_B
    # stays low from the data event to the clock edge, with a margin.
    held = [line for line in late if gate_timing.held_in_reset(line, resets)]
    late = [line for line in late if line not in held]

    # Set apart the checks at clock gates whose flops are all held in reset
    # The core reset asserts through its tree within a cycle, so a gate's
    # enable can change just ahead of a clk edge while the flops behind the
    # gate are already in reset, and stay so until the gate has settled.
    gated = [line for line in late if gate_timing.gate_held_in_reset(line, resets, gates or {}, TOP)]
    late = [line for line in late if line not in gated]

    lines = [f"{label}: {len(late)} timing check violations from the start line at {start_ns:g} ns on, "
             f"{len(early)} before it"]
    lines += [f"{label}: {len(rows)} at the {reason}, not failed" for reason, rows in exempt.items()]
    if resets is None:
        lines.append(f"{label}: no record of the reset probe, so no violation is set apart as inside a reset")
    else:
        lines.append(f"{label}: {len(held)} at data inputs of flops held in reset (RESET_B low from "
                     f"{gate_timing.RESET_MARGIN_NS:g} ns before the violation to {gate_timing.RESET_MARGIN_NS:g} ns "
                     f"after its reference event), not failed")
        lines += ["  " + line for line in held]
        lines.append(f"{label}: {len(gated)} at clock gates whose flops are all held in reset (RESET_B low from "
                     f"{gate_timing.RESET_MARGIN_NS:g} ns before the violation to {gate_timing.GATE_SETTLE_NS:g} ns "
                     f"after its reference event), not failed")
        lines += ["  " + line for line in gated]
    lines += (late or early)[:3]
    return late, lines


def judge(label, text, timed, period_ns, resets=None, gates=None):
    """Lines for the record and the failures of one run's log."""
    lines, failures = [], []

    # Check the period, because the bench runs at 10 ns when it cannot read +period_ns
    started = re.search(r"^\[\s*([\d.]+) ns\] workload: start, clock period ([\d.]+) ns$", text, re.M)
    if started:
        lines.append(started.group(0))
    if not started or abs(float(started.group(2)) - period_ns) > 1e-6:
        failures.append(f"{label}: the bench did not start at {period_ns:g} ns")

    # Collect mismatches, samples compared and the rates
    mismatches = re.findall(r"^MISMATCH.*$", text, re.M)
    lines += mismatches[:6]
    if len(mismatches) > 6:
        lines.append(f"... {len(mismatches) - 6} more MISMATCH lines")
    compared = re.search(r"^\[.*\] workload: workload: \d+ DAC and \d+ cleaned samples compared.*$", text, re.M)
    if compared:
        lines.append(compared.group(0))
    for name in RATES:
        figure = re.search(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
        lines.append(figure.group(0) if figure else f"{label}: no figure {name}")
        if not figure or figure.group(1) != "2.000":
            failures.append(f"{label}: {name} is {figure.group(1) if figure else 'missing'}, not 2.000")
    verdict = re.search(r"^BENCH (PASS|FAIL).*$", text, re.M)
    lines.append(verdict.group(0) if verdict else f"{label}: no verdict")
    if not verdict or verdict.group(1) != "PASS":
        failures.append(f"{label}: the bench did not pass")
    if not timed:
        return lines, failures

    # Check that the SDF reached every cell and every instance
    annotated = re.search(r"^timed: delays on (\d+) of (\d+) cells, (\d+) parse errors$", text, re.M)
    lines.append(annotated.group(0) if annotated else f"{label}: no annotation summary")
    if not annotated or annotated.group(1) != annotated.group(2) or annotated.group(3) != "0":
        failures.append(f"{label}: SDF not matched on every cell it names")
    covered = re.search(r"^timed: (\d+) of (\d+) instances fully annotated, (\d+) in part, (\d+) not at all$",
                        text, re.M)
    lines.append(covered.group(0) if covered else f"{label}: no instance coverage")
    if not covered or covered.group(4) != "0":
        failures.append(f"{label}: SDF missing on {covered.group(4) if covered else 'unknown'} instances")

    # Note how the run ended
    ended = re.search(r"^timed: (finished|stopped) .*$", text, re.M)
    lines.append(ended.group(0) if ended else f"{label}: end of the run not reported")

    # Judge timing checks from the start line on
    # Before it the bench pulses both resets twice while every input settles
    # from the start of the simulation, so those are counted apart.
    count = re.search(r"^timed: (\d+) violations$", text, re.M)
    if not started or not count:
        failures.append(f"{label}: no start line or no violation count")
        return lines, failures
    late, found = violations(label, text, float(started.group(1)), resets, gates)
    lines += found
    if late:
        failures.append(f"{label}: {len(late)} timing check violations after the start")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Run the main bench's workload on a routed netlist, "
                                                 "with no delay and with the delays of SDF files.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of plb_chip")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="clk period of the speed grade, 8 for 125 MHz and 10 for 100 MHz")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/workload_sim"))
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
    plusargs = ["+test=workload", f"+period_ns={args.period_ns:g}"]

    # Write the file lists, the reset probe and the SDF copies
    try:
        for path in [item.partition(":")[2] for item in args.sdf]:
            if not os.path.isfile(path):
                raise OSError(f"{path} not found")
        file_list = write_file_list(args.netlist, os.path.join(args.out, "workload.f"))
        netlist_text = open(args.netlist).read()
        nets = gate_timing.reset_nets(netlist_text)
        gates = gate_timing.gated_flops(netlist_text)
        probe = gate_timing.write_reset_probe(nets, TOP, os.path.join(args.out, "reset_probe.sv"))
        timed_list = os.path.join(args.out, "workload_timed.f")
        with open(timed_list, "w") as stream:
            stream.write(open(file_list).read() + probe + "\n")
        sdf = []
        for item in args.sdf:
            corner, _, rest = item.partition("=")
            delays, _, path = rest.partition(":")
            if not args.sdf_as_written:
                path = gate_timing.clock_pad_sdf(path, args.out)
                print(f"SDF of {corner} with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}: {path}")
            sdf.append((corner, delays, os.path.abspath(path)))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL: workload simulation: {error}")
        return 1
    record.append(f"reset probe on the RESET_B nets of {len(nets)} flops ({len(set(nets.values()))} nets)")
    record.append("SDF as written" if args.sdf_as_written else
                  f"SDF copies with no pulse limit at {' and '.join(gate_timing.CLOCK_PADS)}")

    # Run without and with delays
    runs = [("workload", args.simulator.split() + [file_list, TOP] + plusargs, False)]
    for corner, delays, path in sdf:
        label = f"workload_{corner}"
        command = args.timed_simulator.split() + [f"{delays}:{TOP}.dut={path}", timed_list, TOP,
                                                  "--top", gate_timing.PROBE]
        runs.append((label, command + plusargs + [f"+reset_probe={os.path.join(args.out, label + '_resets.txt')}"],
                     True))
    failed = []
    for label, command, timed in runs:
        history = os.path.join(args.out, f"{label}_resets.txt")
        if os.path.exists(history):
            os.remove(history)
        text, summary = scale_sim.simulate(label, command, args.out, args.timeout)
        if text is None:
            lines, failures = [], [summary]
        else:
            resets = gate_timing.reset_history(history, nets, TOP) if timed else None
            lines, failures = judge(label, text, timed, args.period_ns, resets, gates)
            if not re.search(r"simulator exit 0,", summary):
                failures.append(f"{label}: the simulator did not end with status 0")
        lines.append(summary)
        for line in lines:
            print("  " + line, flush=True)
        record += [f"{label}: {'zero delay' if not timed else command[len(args.timed_simulator.split())]}"] + lines
        record += [f"FAIL {failure}" for failure in failures]
        if failures:
            failed.append(label)

    # Write the excerpt
    verdict = (f"FAIL: workload simulation at {args.period_ns:g} ns: {', '.join(failed)}" if failed
               else f"PASS: workload on the netlist at {args.period_ns:g} ns")
    record.append(verdict)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

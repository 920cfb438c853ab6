#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TOP = "plb_scan_tb"
PROBE = "plb_scan_probe"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LATCH = re.compile(r"sg13g2_dl[hl]\w+")
PATTERNS = {"flop": SCAN_FLOP, "lockup": re.compile(r"sg13g2_dll\w+"), "input": re.compile(r"sg13g2_dlh\w+")}
KINDS = {"flop": 0, "lockup": 1, "input": 2}


def chain_report(path):
    """Read chain lengths and elements in shift order; a latch is listed ahead of the flop it feeds."""
    lengths, elements = {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and words[2] in KINDS and words[0].isdigit():
                elements.setdefault(int(words[0]), []).append((words[2], words[3]))
            elif words and words[0].isdigit() and "|" in words:
                lengths[int(words[0])] = int(words[1])
    return lengths, elements


def instances(netlist_text):
    found = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", netlist_text, re.M):
        found[name[1:] if name.startswith("\\") else name] = master
    return found


def check_report(lengths, elements, netlist_text):
    """Hold the chain report to the netlist: every element there, every scan cell on a chain."""
    masters = instances(netlist_text)
    errors = []
    for chain in sorted(elements):
        flops = sum(1 for kind, _ in elements[chain] if kind == "flop")
        if flops != lengths.get(chain):
            errors.append(f"chain {chain}: report header says {lengths.get(chain)} flops, its list has {flops}")
        for kind, name in elements[chain]:
            master = masters.get(name)
            if master is None or not PATTERNS[kind].fullmatch(master):
                errors.append(f"chain {chain}: {kind} {name} is {master or 'missing'} in the netlist")
    listed = {name for items in elements.values() for _, name in items}
    for name, master in sorted(masters.items()):
        if (SCAN_FLOP.fullmatch(master) or LATCH.fullmatch(master)) and name not in listed:
            errors.append(f"{master} {name} is on no chain")
    others = sorted(name for name, master in masters.items() if re.fullmatch(r"sg13g2_(dfr|dfrbp|dfrbpq)\w*", master))
    return errors, others


def model_files(netlist_text):
    files = [os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
             os.path.join(PDK, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
             os.path.join(PDK, "sg13g2_io/verilog/sg13g2_io.v")]
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s+\\?\S+\s*\(", netlist_text)))
    if macros:
        files.append(os.path.join(PDK, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        files.append(os.path.join(PDK, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
        files += [os.path.join(PDK, f"sg13g2_sram/verilog/{macro}.v") for macro in macros]
    return files


def physical_stubs(netlist_text, files, out_dir):
    """Write empty modules for bond pads and other cells that hold no logic and have no model."""
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path, errors="replace").read(), re.M))
    pins = {}
    for master, body in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(((?:\s*\.\w+\([^()]*\),?)*)\s*\);", netlist_text, re.M):
        pins.setdefault(master, set()).update(re.findall(r"\.(\w+)\(", body))
    used = set(pins) - defined - {"module"}
    physical = {master for master in used if re.match(r"(bondpad|sg13g2_(fill|decap|antenna|Filler|Corner))", master)}
    if used - physical:
        raise SystemExit(f"FAIL: no model for {', '.join(sorted(used - physical))}")
    if not physical:
        return []
    path = os.path.join(out_dir, "physical_cells.v")
    with open(path, "w") as stream:
        for master in sorted(physical):
            ports = sorted(pins[master])
            stream.write(f"module {master} ({', '.join(ports)});\n")
            for port in ports:
                stream.write(f"  input {port};\n")
            stream.write("endmodule\n")
    return [path]


def input_stages(elements):
    """Shift cycles that each chain's input latch adds in the testbench.

    The testbench drives a bit three quarters into the cycle, while an input
    latch is shut. The bit passes when the latch opens at the next rising edge
    and reaches the first flop one edge later.
    """
    return {chain: sum(kind == "input" for kind, _ in items) for chain, items in elements.items()}


def write_probe(elements, period, path):
    """Write a second top that reads every chain element's output in each shift cycle.

    After the n-th rising edge, flop f of a chain (counting flops only) holds the
    bit that the testbench drove n - f - s cycles before, s being the stages
    that an input latch adds. An input latch holds the bit driven last. A
    lockup latch follows the flop before it while the clock is low, and holds
    that flop's previous bit while the clock is high.
    """
    stages = input_stages(elements)
    rows, chains, index, kinds = [], [], [], []
    for chain in sorted(elements):
        flop = -1
        for kind, name in elements[chain]:
            if kind == "flop":
                flop += 1
            rows.append(f"  assign q[{len(chains)}] = {TOP}.dut.\\{name} .Q;")
            chains.append(chain)
            index.append(flop + stages[chain] if kind != "input" else -1)
            kinds.append(KINDS[kind])
    count = len(chains)
    names = ",\n    ".join(f'"{name}"' for chain in sorted(elements) for _, name in elements[chain])
    text = f"""// Scan element probe, written by scripts/scan_sim.py
`timescale 1ns / 1ps

module {PROBE};

  localparam int ELEMENTS = {count};
  localparam real PERIOD = {period};
  localparam int CHAIN [ELEMENTS] = '{{{", ".join(map(str, chains))}}};
  localparam int FLOP [ELEMENTS] = '{{{", ".join(map(str, index))}}};
  localparam int KIND [ELEMENTS] = '{{{", ".join(map(str, kinds))}}};
  localparam string NAME [ELEMENTS] = '{{
    {names}}};

  localparam string KIND_NAME [3] = '{{"flop", "lockup", "input"}};

  wire [ELEMENTS-1:0] q;
{chr(10).join(rows)}

  bit history [8][$];
  int checked [ELEMENTS];
  bit seen_zero [ELEMENTS];
  bit seen_one [ELEMENTS];
  int errors;
  int cycle;

  // Compare every element with the bit it must hold in this phase
  task automatic compare(input bit high);
    int position;
    logic expected;
    for (int n = 0; n < ELEMENTS; n++) begin
      if (FLOP[n] < 0) position = 0;
      else if (KIND[n] == 1 && high) position = FLOP[n] + 1;
      else position = FLOP[n];
      if (position < history[CHAIN[n]].size()) begin
        expected = history[CHAIN[n]][position];
        checked[n]++;
        if (q[n] === 1'b0) seen_zero[n] = 1'b1;
        if (q[n] === 1'b1) seen_one[n] = 1'b1;
        if (q[n] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("probe: chain %0d %s %s is %b in cycle %0d with the clock %s, expected %b", CHAIN[n],
                     KIND_NAME[KIND[n]], NAME[n], q[n], cycle, high ? "high" : "low", expected);
        end
      end
    end
  endtask

  // Record each bit as the first element takes it, then check both clock phases
  always @(posedge {TOP}.clk) begin
    cycle++;
    for (int i = 0; i < 8; i++)
      history[i].push_front({TOP}.rx_data[i]);
    #(PERIOD * 0.25);
    compare(1'b1);
    #(PERIOD * 0.45);
    compare(1'b0);
  end

  final begin
    int flops;
    int latches;
    int inputs;
    int idle;
    int fewest;
    fewest = 1 << 30;
    for (int chain = 0; chain < 8; chain++) begin
      flops = 0;
      latches = 0;
      inputs = 0;
      for (int n = 0; n < ELEMENTS; n++) begin
        if (CHAIN[n] != chain) continue;
        if (KIND[n] == 1) latches++;
        else if (KIND[n] == 2) inputs++;
        else flops++;
        if (checked[n] < fewest) fewest = checked[n];
        if (!(seen_zero[n] && seen_one[n])) begin
          idle++;
          if (idle <= 10) $display("probe: chain %0d %s never held both 0 and 1", chain, NAME[n]);
        end
      end
      $display("probe: chain %0d, %0d flops, %0d input latch and %0d lockup latches read in every cycle", chain,
               flops, inputs, latches);
    end
    $display("probe: %0d elements, each compared %0d times or more, %0d mismatches, %0d never toggled",
             ELEMENTS, fewest, errors, idle);
    if (errors == 0 && idle == 0 && fewest >= 64)
      $display("PROBE PASS: every flop and latch passed its bit");
    else
      $error("PROBE FAIL: %0d mismatches, %0d elements that never toggled", errors, idle);
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def find_instance(text, name):
    escaped = re.escape(name)
    match = re.search(r"(?:\\" + escaped + r"\s+|(?<![\w\\.])" + escaped + r"\s*)\((.*?)\);", text, re.S)
    if match is None:
        raise SystemExit(f"FAIL: instance {name} not found in the netlist")
    return match


def pin_net(text, name, pin):
    body = find_instance(text, name).group(1)
    return re.search(r"\." + pin + r"\(([^()]*)\)", body).group(1).strip()


def set_pin(text, name, pin, net):
    match = find_instance(text, name)
    # An escaped name ends at white space, so keep one before the parenthesis
    spelled = net + " " if net.startswith("\\") else net
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({spelled})", match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def flops_of(elements, chain):
    return [name for kind, name in elements[chain] if kind == "flop"]


def cut_chain(text, elements):
    """Tie a flop's scan input to its own output in the middle of chain 0."""
    flop = flops_of(elements, 0)[len(flops_of(elements, 0)) // 2]
    return set_pin(text, flop, "SCD", pin_net(text, flop, "Q")), f"chain 0 cut at {flop}"


def swap_flops(text, elements):
    """Exchange two neighbouring flops in the middle of chain 6, which keeps its length."""
    flops = flops_of(elements, 6)
    middle = len(flops) // 2
    before, first, second, after = flops[middle - 1:middle + 3]
    into_first = pin_net(text, first, "SCD")
    text = set_pin(text, second, "SCD", into_first)
    text = set_pin(text, first, "SCD", pin_net(text, second, "Q"))
    text = set_pin(text, after, "SCD", pin_net(text, first, "Q"))
    return text, f"chain 6 with {first} and {second} swapped"


def cross_chains(text, elements):
    """Cross chains 2 and 3 in their middles, so each ends on the other's tail."""
    one = flops_of(elements, 2)[len(flops_of(elements, 2)) // 2]
    other = flops_of(elements, 3)[len(flops_of(elements, 3)) // 2]
    into_one, into_other = pin_net(text, one, "SCD"), pin_net(text, other, "SCD")
    text = set_pin(text, one, "SCD", into_other)
    text = set_pin(text, other, "SCD", into_one)
    return text, f"chains 2 and 3 crossed at {one} and {other}"


def bypass_input(text, elements):
    """Take chain 4's input latch out, so that its first flop reads the pad's scan net."""
    latches = [name for kind, name in elements[4] if kind == "input"]
    if not latches:
        return None, "chain 4 has no input latch to take out"
    first = flops_of(elements, 4)[0]
    return set_pin(text, first, "SCD", pin_net(text, latches[0], "D")), f"chain 4 without its input latch {latches[0]}"


FAULTS = {"cut": cut_chain, "swap": swap_flops, "cross": cross_chains, "bypass": bypass_input}


def simulate(label, netlist, lengths, probe, out_dir, args, sdf=None):
    text = open(netlist).read()
    files = [os.path.join(ROOT, "tb/scan/plb_scan_tb.sv"), probe, netlist] + model_files(text)
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return None, []
    files += physical_stubs(text, files[3:], out_dir)
    file_list = os.path.join(out_dir, f"{label}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    plusargs = [f"+scan_length_{i}={lengths[i]}" for i in sorted(lengths)] + [f"+seed={args.seed}"]
    if sdf:
        delays, path = sdf
        command = args.sdf_simulator.split() + [f"{delays}:{TOP}.dut={path}"]
    else:
        command = args.simulator.split()
    command += [file_list, TOP, "--top", PROBE] + plusargs
    log = os.path.join(out_dir, f"{label}.log")
    print(f"Simulating {label}: {netlist}" + (f", {delays} delays of {path}" if sdf else ", zero delay"))
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: simulator did not run: {error}")
            return None, []
        stream.write(result.stdout)
    lines = [line.strip() for line in result.stdout.splitlines()
             if re.match(r"\s*(Shifting|chain \d|PASS|PROBE|probe:|.*mismatch|.*failed|.*[Vv]iolation|.*SDF)", line)]
    for line in lines[:40]:
        print("  " + line)
    if "Shifting" not in result.stdout:
        print(f"  {label}: the simulation did not start (exit {result.returncode}); see {log}")
        return None, [f"{label}: did not start"]
    shifted = "PASS: every chain shifts" in result.stdout
    probed = "PROBE PASS" in result.stdout
    passed = result.returncode == 0 and shifted and probed
    summary = (f"{label}: simulator exit {result.returncode}, end-to-end {'pass' if shifted else 'fail'}, "
               f"probe {'pass' if probed else 'fail'}, {time.time() - start:.0f} s")

    # Require the delays on every cell and no timing check violated
    if sdf:
        annotated = re.search(r"cells (\d+)/(\d+) matched .*parse errors (\d+)", result.stdout)
        violations = re.search(r"timing checks .*?: (\d+) violation", result.stdout)
        if not annotated or annotated.group(1) != annotated.group(2) or annotated.group(3) != "0":
            summary += ", SDF not annotated on every cell"
            passed = False
        if not violations or violations.group(1) != "0":
            summary += f", {violations.group(1) if violations else 'unknown'} timing check violations"
            passed = False
    print("  " + summary)
    quoted = [line for line in lines if re.match(r"(\[sdf\]|\[tchk\]|PASS|PROBE|FATAL|ERROR|probe: \d+ elements)", line)]
    quoted += [line for line in lines if re.match(r"(probe: chain \d+ (flop|lockup|input) |chain \d+ cycle )", line)][:2]
    return passed, [summary] + quoted


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of plb_chip")
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period of the testbench, ns")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--simulator", default=os.environ.get("SIM_GATE", os.path.join(ROOT, "tools/sim_gate.sh")),
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--sdf-simulator", default=os.path.join(ROOT, "tools/sim_gate_sdf.sh"),
                        help="command that takes DELAYS:SCOPE=SDF, then what --simulator takes")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=DELAYS:FILE",
                        help="also run with delays from an SDF file, e.g. slow=max:slow.sdf")
    parser.add_argument("--faults", default="", help="comma-separated faults that must fail: cut, swap, cross, bypass")
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 1
    os.makedirs(args.out, exist_ok=True)
    record = [f"netlist {args.netlist}", f"report {args.report}"]

    # Hold the chain report to the netlist
    lengths, elements = chain_report(args.report)
    if len(lengths) != 8 or sorted(elements) != list(range(8)):
        print(f"FAIL: the report lists {len(lengths)} chains")
        return 1
    netlist_text = open(args.netlist).read()
    errors, others = check_report(lengths, elements, netlist_text)
    for error in errors[:20]:
        print(f"  {error}")
    if errors:
        print(f"FAIL: {len(errors)} differences between the chain report and the netlist")
        return 1
    stages = input_stages(elements)
    for chain in sorted(elements):
        latches = [name for kind, name in elements[chain] if kind == "lockup"]
        inputs = [name for kind, name in elements[chain] if kind == "input"]
        line = (f"chain {chain}: {lengths[chain]} flops, input latch {' '.join(inputs) or 'none'}, "
                f"{len(latches)} lockup latches {' '.join(latches)}").rstrip()
        print(line)
        record.append(line)
    shift_lengths = {chain: lengths[chain] + stages.get(chain, 0) for chain in lengths}
    if any(stages.values()):
        line = ("shift lengths in the testbench: each chain's flops and one cycle for its input latch, "
                "which the testbench drives while the latch is shut")
        print(line)
        record.append(line)
    line = (f"{sum(lengths.values())} scan flops on 8 chains, the report matches the netlist; "
            f"{len(others)} flops off the chains, {len([n for n in others if 'u_tap' in n or 'u_tck_reset' in n])} "
            f"of them in the TAP and its reset synchronizer")
    print(line)
    record.append(line)

    probe = os.path.join(args.out, "scan_probe.sv")
    write_probe(elements, args.period, probe)
    failed = []

    # Shift through the netlist as written, without and with delays
    runs = [("scan_shift", None)]
    for item in args.sdf:
        corner, _, rest = item.partition("=")
        delays, _, path = rest.partition(":")
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            return 1
        runs.append((f"scan_shift_{corner}", (delays, path)))
    for label, sdf in runs:
        passed, lines = simulate(label, args.netlist, shift_lengths, probe, args.out, args, sdf)
        record += lines
        if not passed:
            failed.append(label)

    # Plant each fault in a copy of the netlist, which must fail
    for fault in filter(None, args.faults.split(",")):
        text, what = FAULTS[fault](netlist_text, elements)
        if text is None:
            print(f"Fault {fault}: not planted, {what}")
            record.append(f"fault {fault}: not planted, {what}")
            continue
        broken = os.path.join(args.out, f"fault_{fault}.v")
        with open(broken, "w") as stream:
            stream.write(text)
        print(f"Fault {fault}: {what}")
        passed, lines = simulate(f"fault_{fault}", broken, shift_lengths, probe, args.out, args)
        record += [f"fault {fault}: {what}"] + lines
        if passed is not False:
            print(f"  FAIL: fault {fault} was not detected")
            failed.append(f"fault_{fault}")
        else:
            print(f"  fault {fault} detected")
            record.append(f"fault {fault} detected")

    verdict = f"FAIL: scan simulation: {', '.join(failed)}" if failed else "PASS: scan shift through every chain"
    record.append(verdict)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

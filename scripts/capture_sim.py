#!/usr/bin/env python3
"""Scan capture simulation of the clock gates"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_gates as netlist  # noqa: E402
import scan_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "plb_capture_tb"
PROBE = "plb_capture_probe"
GATE_CELL = "sg13g2_slgcp_1"
CHAINS = 8
STRIDE = 1024
STATES_MAX = 4


class InputError(Exception):
    pass


def read_chains(path):
    """Chain lengths, flops in shift order, lockup and input latches; any line that is not understood is an error."""
    header, lengths, flops, latches, inputs = {}, {}, {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 2 and words[0] in ("chains", "flops", "lockups", "input_latches", "wire_um") \
                    and words[1].isdigit():
                header[words[0]] = int(words[1])
            elif words[:4] == ["chain", "length", "lockups", "wire_um"]:
                continue
            elif len(words) == 9 and words[0].isdigit() and words[1].isdigit() and words[7] == "|":
                lengths[int(words[0])] = int(words[1])
            elif len(words) == 5 and words[0].isdigit() and words[1].isdigit() and words[2] == "input":
                # An input latch comes ahead of every other element of its chain
                chain, position = int(words[0]), int(words[1])
                if position != 0 or flops.get(chain) or latches.get(chain) or inputs.get(chain):
                    raise InputError(f"{path}:{number}: input latch {words[3]} is not the first element of chain {chain}")
                inputs[chain] = [words[3]]
            elif len(words) == 5 and words[0].isdigit() and words[1].isdigit() and words[2] in ("flop", "lockup"):
                # A latch either takes a position of its own or shares that of the next flop
                chain, position = int(words[0]), int(words[1])
                flops.setdefault(chain, [])
                latches.setdefault(chain, [])
                before = len(flops[chain])
                if position not in (before, before + len(latches[chain])):
                    raise InputError(f"{path}:{number}: {words[2]} {words[3]} at position {position}, "
                                     f"after {before} flops and {len(latches[chain])} latches")
                (flops if words[2] == "flop" else latches)[chain].append(words[3])
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")

    # Hold the lists to the summary rows and the totals
    if sorted(lengths) != list(range(CHAINS)) or sorted(flops) != list(range(CHAINS)):
        raise InputError(f"{path}: {len(lengths)} chain rows and {len(flops)} chain lists, expected {CHAINS}")
    for chain in range(CHAINS):
        if len(flops[chain]) != lengths[chain]:
            raise InputError(f"{path}: chain {chain} lists {len(flops[chain])} flops, its row says {lengths[chain]}")
        if lengths[chain] + len(inputs.get(chain, [])) > STRIDE:
            raise InputError(f"{path}: chain {chain} has {lengths[chain]} flops, more than the bench takes")
    total = sum(lengths.values())
    if header.get("chains") != CHAINS or header.get("flops") != total:
        raise InputError(f"{path}: header gives {header.get('chains')} chains and {header.get('flops')} flops, "
                         f"the lists {CHAINS} and {total}")
    if header.get("lockups") != sum(len(names) for names in latches.values()):
        raise InputError(f"{path}: header gives {header.get('lockups')} lockup latches, the lists another count")
    if header.get("input_latches", 0) != len(inputs):
        raise InputError(f"{path}: header gives {header.get('input_latches', 0)} input latches, the lists {len(inputs)}")
    return lengths, flops, latches, inputs


def read_netlist(path, liberty):
    cells = {}
    for library in liberty:
        if not os.path.isfile(library):
            raise InputError(f"{library} not found")
        netlist.read_liberty(library, cells)
    modules = netlist.Parser(netlist.tokenize(open(path).read())).modules()
    used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules")
    design = netlist.Design(modules, cells, tops[0])
    if design.unknown:
        raise InputError(f"{path}: no Liberty cell for {', '.join(sorted(design.unknown))}")
    return design


def clock_path(design, flop):
    """Gates between a flop and its clock root, nearest first, the inversions on the way and the root."""
    if flop not in design.pins or "CLK" not in design.pins[flop]:
        raise InputError(f"flop {flop} has no clock pin in the netlist")
    net = design.pins[flop]["CLK"]
    gates = []
    inversions = 0
    for _ in range(1000):
        driver = design.driver(net)
        if driver[0] == "cell" and design.cell_kind(driver[2], driver[3]) in ("buffer", "inverter"):
            cell = design.cells[driver[2]]
            inversions += cell.kind == "inverter"
            net = design.pins[driver[1]].get(next(iter(cell.inputs)))
            continue
        if driver[0] == "cell" and driver[2] == GATE_CELL and driver[3] == "GCLK":
            gates.append(driver[1])
            net = design.pins[driver[1]]["CLK"]
            continue
        if driver[0] == "port":
            return gates, inversions, f"port {driver[1]}"
        if driver[0] == "cell":
            return gates, inversions, f"{driver[2]} {driver[1]}"
        raise InputError(f"clock of flop {flop} ends on net {net} with {driver[0]} driver")
    raise InputError(f"clock of flop {flop} runs in a loop")


def make_state(flops, seed, register, value):
    draw = random.Random(seed)
    state = {chain: [draw.getrandbits(1) for _ in names] for chain, names in flops.items()}
    for chain, names in flops.items():
        if register in names:
            state[chain][names.index(register)] = value
            return state
    raise InputError(f"register {register} is on no chain")


def write_states(states, stages, path):
    """Write each chain's bits by shift position; an input latch's stage takes position 0 and holds no bit."""
    with open(path, "w") as stream:
        for state in states:
            for chain in range(CHAINS):
                bits = [0] * stages[chain] + state[chain]
                bits += [0] * (STRIDE - len(bits))
                stream.write("\n".join(str(bit) for bit in bits) + "\n")


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def sv_names(names):
    return "'{\n    " + ",\n    ".join(f'"{name}"' for name in names) + "}"


def write_probe(flops, paths, gates, lengths, stages, states, period, path):
    order = [(chain, stages[chain] + position, name) for chain in range(CHAINS)
             for position, name in enumerate(flops[chain])]
    gate_index = {name: index for index, name in enumerate(gates)}
    first, count, members = [], [], []
    for _, _, name in order:
        first.append(len(members))
        count.append(len(paths[name]))
        members += [gate_index[gate] for gate in paths[name]]
    if not members:
        members = [0]
    flop_rows = "\n".join(f"  assign d[{n}] = {TOP}.dut.\\{name} .D;\n  assign q[{n}] = {TOP}.dut.\\{name} .Q;"
                          for n, (_, _, name) in enumerate(order))
    gate_rows = "\n".join(f"  assign enable[{g}] = {TOP}.dut.\\{name} .GATE;\n"
                          f"  assign test_enable[{g}] = {TOP}.dut.\\{name} .SCE;" for g, name in enumerate(gates))
    text = f"""// Capture probe, written by scripts/capture_sim.py
`timescale 1ns / 1ps

module {PROBE};

  localparam int FLOPS = {len(order)};
  localparam int GATES = {len(gates)};
  localparam int CHAINS = {CHAINS};
  localparam int STRIDE = {STRIDE};
  localparam int STATES = {states};
  localparam real PERIOD = {period};
  localparam int LENGTH [CHAINS] = {sv_list(lengths[chain] + stages[chain] for chain in range(CHAINS))};
  localparam int FIRST [CHAINS] = {sv_list(stages[chain] for chain in range(CHAINS))};
  localparam int CHAIN [FLOPS] = {sv_list(chain for chain, _, _ in order)};
  localparam int POSITION [FLOPS] = {sv_list(position for _, position, _ in order)};
  localparam int PATH_FIRST [FLOPS] = {sv_list(first)};
  localparam int PATH_COUNT [FLOPS] = {sv_list(count)};
  localparam int PATH_GATE [{len(members)}] = {sv_list(members)};
  localparam string FLOP_NAME [FLOPS] = {sv_names(name for _, _, name in order)};
  localparam string GATE_NAME [GATES] = {sv_names(gates)};

  localparam int UNGATED = 0;
  localparam int OPEN = 1;
  localparam int SHUT = 2;
  localparam int UNKNOWN = 3;

  wire [FLOPS-1:0] d;
  wire [FLOPS-1:0] q;
  wire [GATES-1:0] enable;
  wire [GATES-1:0] test_enable;
{flop_rows}
{gate_rows}

  int   flop_at [CHAINS][STRIDE];
  logic expected [FLOPS];
  logic held [FLOPS];
  logic taken [FLOPS];
  int   kind [FLOPS];
  bit   seen_shut [GATES];
  bit   seen_open [GATES];
  int   captures;
  int   shifted_wrong;
  int   checked [4];
  int   unpredicted;
  int   read_back;
  int   mismatches;
  int   wrong [4];

  initial
    for (int n = 0; n < FLOPS; n++)
      flop_at[CHAIN[n]][POSITION[n]] = n;

  // Sample every gate's enable and every flop just before the capture edge
  always @(negedge {TOP}.scan_en) begin
    int state;
    int shut_flops;
    int differ;
    int open_flops;
    int ungated;
    int gates_shut;
    int gates_open;
    int gates_unknown;
    int test_high;
    int unknown;
    logic gate_enable [GATES];
    #(PERIOD * 0.25 - 1.0);
    state = {TOP}.capture_state;
    captures++;
    shut_flops = 0;
    differ = 0;
    open_flops = 0;
    ungated = 0;
    gates_shut = 0;
    gates_open = 0;
    gates_unknown = 0;
    test_high = 0;
    unknown = 0;
    for (int g = 0; g < GATES; g++) begin
      gate_enable[g] = enable[g];
      if (enable[g] === 1'b0) begin
        gates_shut++;
        seen_shut[g] = 1'b1;
      end else if (enable[g] === 1'b1) begin
        gates_open++;
        seen_open[g] = 1'b1;
      end else begin
        gates_unknown++;
      end
      if (test_enable[g] === 1'b1) test_high++;
    end

    // Predict each flop: a shut gate on its clock keeps the shifted-in bit
    for (int n = 0; n < FLOPS; n++) begin
      held[n] = q[n];
      taken[n] = d[n];
      if (q[n] !== {TOP}.state_bits[(state * CHAINS + CHAIN[n]) * STRIDE + POSITION[n]]) begin
        shifted_wrong++;
        if (shifted_wrong <= 5)
          $display("probe: state %0d, %s holds %b after the shift, %b was shifted in", state, FLOP_NAME[n], q[n],
                   {TOP}.state_bits[(state * CHAINS + CHAIN[n]) * STRIDE + POSITION[n]]);
      end
      kind[n] = PATH_COUNT[n] == 0 ? UNGATED : OPEN;
      for (int k = 0; k < PATH_COUNT[n]; k++) begin
        if (gate_enable[PATH_GATE[PATH_FIRST[n] + k]] === 1'b0) kind[n] = SHUT;
        else if (gate_enable[PATH_GATE[PATH_FIRST[n] + k]] !== 1'b1 && kind[n] != SHUT) kind[n] = UNKNOWN;
      end
      case (kind[n])
        SHUT: begin
          expected[n] = q[n];
          shut_flops++;
          if (d[n] !== q[n]) differ++;
        end
        OPEN: begin
          expected[n] = d[n];
          open_flops++;
        end
        UNGATED: begin
          expected[n] = d[n];
          ungated++;
        end
        default: expected[n] = 1'bx;
      endcase
      if ($isunknown(expected[n])) begin
        unknown++;
        if (unknown <= 3)
          $display("probe: state %0d, %s not predicted (D %b, Q %b)", state, FLOP_NAME[n], d[n], q[n]);
      end
    end
    $display("probe: state %0d at the capture edge: %0d gates shut, %0d open, %0d unknown, %0d with the test enable high",
             state, gates_shut, gates_open, gates_unknown, test_high);
    $display("probe: state %0d flops: %0d behind shut gates (%0d of them with D unlike Q), %0d behind open gates, %0d ungated, %0d not predicted",
             state, shut_flops, differ, open_flops, ungated, unknown);
  end

  // Compare every bit shifted out with its prediction
  always @({TOP}.unload_sample) begin
    int position;
    int n;
    logic value;
    for (int i = 0; i < CHAINS; i++) begin
      position = LENGTH[i] - 1 - {TOP}.unload_cycle;
      if (position < FIRST[i]) continue;
      n = flop_at[i][position];
      value = {TOP}.dac_data[i];
      read_back++;
      if ($isunknown(expected[n])) begin
        unpredicted++;
        continue;
      end
      checked[kind[n]]++;
      if (value !== expected[n]) begin
        mismatches++;
        wrong[kind[n]]++;
        if (mismatches <= 10)
          $display("probe: state %0d, chain %0d flop %s (%s): shifted out %b, expected %b (D %b, Q %b)",
                   {TOP}.unload_state, i, FLOP_NAME[n],
                   kind[n] == SHUT ? $sformatf("shut gate %s", GATE_NAME[PATH_GATE[PATH_FIRST[n]]]) :
                   kind[n] == OPEN ? $sformatf("open gate %s", GATE_NAME[PATH_GATE[PATH_FIRST[n]]]) : "ungated",
                   value, expected[n], taken[n], held[n]);
      end
    end
  end

  final begin
    int shut_gates;
    int open_gates;
    int both;
    shut_gates = 0;
    open_gates = 0;
    both = 0;
    for (int g = 0; g < GATES; g++) begin
      shut_gates += seen_shut[g];
      open_gates += seen_open[g];
      both += seen_shut[g] && seen_open[g];
    end
    $display("probe: %0d captures, %0d bits shifted out, %0d flops held the wrong bit after the shift",
             captures, read_back, shifted_wrong);
    $display("probe: gates seen shut %0d, seen open %0d, seen both %0d, of %0d", shut_gates, open_gates, both, GATES);
    $display("probe: flops checked over all states behind shut gates %0d, behind open gates %0d, ungated %0d, not predicted %0d",
             checked[SHUT], checked[OPEN], checked[UNGATED], unpredicted);
    $display("probe: %0d mismatches, %0d behind shut gates, %0d behind open gates, %0d ungated", mismatches,
             wrong[SHUT], wrong[OPEN], wrong[UNGATED]);
    if (captures == STATES && read_back == STATES * FLOPS && shifted_wrong == 0 && mismatches == 0
        && shut_gates > 0 && open_gates > 0)
      $display("CAPTURE PASS: every flop took its D or kept its bit as its gate's enable said");
    else
      $error("CAPTURE FAIL: %0d mismatches, %0d wrong after the shift, %0d gates seen shut, %0d seen open",
             mismatches, shifted_wrong, shut_gates, open_gates);
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def simulate(label, args, files, lengths, states, state_file, sdf=None):
    file_list = os.path.join(args.out, f"{label}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")
    plusargs = [f"+scan_length_{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+states={states}", f"+state_file={state_file}", f"+seed={args.seed}"]
    if sdf:
        delays, path = sdf
        command = args.sdf_simulator.split() + [f"{delays}:{TOP}.dut={path}"]
    else:
        command = args.simulator.split()
    command += [file_list, TOP, "--top", PROBE] + plusargs
    log = os.path.join(args.out, f"{label}.log")
    print(f"Simulating {label}: " + (f"{delays} delays of {path}" if sdf else "zero delay"), flush=True)
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"  {label}: the simulator did not run: {error}")
            return False, [f"{label}: the simulator did not run"]
        stream.write(result.stdout)
    lines = [line.strip() for line in result.stdout.splitlines()
             if re.match(r"\s*(Capture|Shifting|probe:|CAPTURE|.*\[sdf\]|.*\[tchk\]|.*ERROR|.*FATAL)", line)]
    for line in lines[:60]:
        print("  " + line)
    passed = result.returncode == 0 and "CAPTURE PASS" in result.stdout
    summary = f"{label}: simulator exit {result.returncode}, {'pass' if passed else 'fail'}, {time.time() - start:.0f} s"

    # Require delays on every cell and no timing check violated
    if sdf:
        annotated = re.search(r"cells (\d+)/(\d+) matched .*parse errors (\d+)", result.stdout)
        violations = re.search(r"timing checks .*?: (\d+) violation", result.stdout)
        if not annotated or annotated.group(1) != annotated.group(2) or annotated.group(3) != "0":
            summary += ", SDF not annotated on every cell"
            passed = False
        if not violations or violations.group(1) != "0":
            summary += f", {violations.group(1) if violations else 'unknown'} timing check violations"
            passed = False
    print("  " + summary, flush=True)
    quoted = [line for line in lines if re.match(r"(probe: (state|gates|flops|\d)|CAPTURE|\[sdf\]|\[tchk\])", line)]
    return passed, [summary] + quoted


def main():
    parser = argparse.ArgumentParser(description="Shift states into the chains of a netlist, pulse the clock once "
                                                 "with scan_en low, and check each flop against its clock gate.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of plb_chip")
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--liberty", nargs="+", default=None, help="Liberty files of every cell (default: the kit's)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff/capture_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=40.0, help="clock period of the testbench, ns")
    parser.add_argument("--register", default="u_core.u_regs.phase_q$_DFF_PN0_",
                        help="flop set to 1 in the first state and 0 in the second")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--simulator", default=os.environ.get("SIM_GATE", os.path.join(ROOT, "tools/sim_gate.sh")),
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--sdf-simulator", default=os.path.join(ROOT, "tools/sim_gate_sdf.sh"),
                        help="command that takes DELAYS:SCOPE=SDF, then what --simulator takes")
    parser.add_argument("--sdf", action="append", default=[], metavar="CORNER=DELAYS:FILE",
                        help="also run with delays from an SDF file, e.g. slow=max:slow.sdf")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    record = [f"netlist {args.netlist}", f"report {args.report}"]
    try:
        for path in [args.netlist, args.report] + [item.partition(":")[2] for item in args.sdf]:
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")

        # Read the chains and hold them to the netlist
        lengths, flops, latches, inputs = read_chains(args.report)
        print(f"Reading {args.netlist}", flush=True)
        text = open(args.netlist).read()
        elements = {chain: [("flop", name) for name in flops[chain]] for chain in range(CHAINS)}
        for chain, names in latches.items():
            elements[chain] += [("lockup", name) for name in names]
        for chain, names in inputs.items():
            elements[chain] = [("input", name) for name in names] + elements[chain]
        errors, _ = scan_sim.check_report(lengths, elements, text)
        for error in errors[:10]:
            print(f"  {error}")
        if errors:
            raise InputError(f"{len(errors)} differences between the chain report and the netlist")
        design = read_netlist(args.netlist, args.liberty or netlist.default_liberty())

        # Trace each flop's clock back through buffers, inverters and gates
        paths = {}
        roots = {}
        for chain in range(CHAINS):
            for name in flops[chain]:
                gates, inversions, root = clock_path(design, name)
                if inversions % 2:
                    raise InputError(f"flop {name} takes the falling clock edge, which this test does not predict")
                paths[name] = gates
                roots[root] = roots.get(root, 0) + 1
        gates = sorted(name for cell, name, _ in design.instances if cell == GATE_CELL)
        reached = {gate for path in paths.values() for gate in path}
        nested = sum(1 for path in paths.values() if len(path) > 1)
        line = (f"{sum(lengths.values())} scan flops on {CHAINS} chains; {len(gates)} gates, {len(reached)} of them "
                f"clock chain flops; {sum(1 for path in paths.values() if path)} flops behind a gate "
                f"({nested} behind two or more), {sum(1 for path in paths.values() if not path)} ungated")
        print(line)
        record.append(line)
        for root, count in sorted(roots.items()):
            print(f"  clock root {root}: {count} flops")
        for gate in sorted(set(gates) - reached):
            print(f"  gate {gate} clocks no chain flop")
        if not gates:
            raise InputError(f"no {GATE_CELL} in the netlist")

        # Count an input latch as a stage of its chain
        # The testbench drives each bit three quarters into the cycle, while
        # the latch is shut, so the bit reaches the first flop one edge later.
        stages = {chain: len(inputs.get(chain, [])) for chain in range(CHAINS)}
        if any(stages.values()):
            line = (f"{sum(stages.values())} input latches, each one shift cycle in the testbench ahead of "
                    f"its chain's first flop")
            print(line)
            record.append(line)

        # Choose the states: random bits, with the phase register at 1 and then at 0
        states = [make_state(flops, args.seed, args.register, 1), make_state(flops, args.seed + 1, args.register, 0)]
        state_file = os.path.join(args.out, "states.mem")
        write_states(states, stages, state_file)
        print(f"States: seeds {args.seed} and {args.seed + 1}, {args.register} at 1 and at 0")

        # Write the probe and the file list
        probe = os.path.join(args.out, "capture_probe.sv")
        write_probe(flops, paths, gates, lengths, stages, len(states), args.period, probe)
        files = [os.path.join(ROOT, "tb/scan/plb_capture_tb.sv"), probe, args.netlist] + scan_sim.model_files(text)
        for path in files:
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
        files += scan_sim.physical_stubs(text, files[3:], args.out)
    except (InputError, netlist.NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: capture simulation: {error}")
        return 1

    # Capture without and with delays
    runs = [("capture", None)]
    for item in args.sdf:
        corner, _, rest = item.partition("=")
        delays, _, path = rest.partition(":")
        runs.append((f"capture_{corner}", (delays, path)))
    shift_lengths = {chain: lengths[chain] + stages[chain] for chain in range(CHAINS)}
    failed = []
    for label, sdf in runs:
        passed, lines = simulate(label, args, files, shift_lengths, len(states), state_file, sdf)
        record += lines
        if not passed:
            failed.append(label)

    verdict = f"FAIL: capture simulation: {', '.join(failed)}" if failed else "PASS: capture through every clock gate"
    record.append(verdict)
    with open(os.path.join(args.out, "excerpt.txt"), "w") as stream:
        stream.write("\n".join(record) + "\n")
    print(f"Excerpt for the run record in {os.path.join(args.out, 'excerpt.txt')}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

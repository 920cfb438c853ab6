#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
LOCKUP = "sg13g2_dllrq_1"
INPUT_LATCHES = {"sg13g2_dlhq_1", "sg13g2_dlhrq_1", "sg13g2_dlhr_1"}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self):
        self.master = {}
        self.place = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.nets[net].append((inst, pin))


def read_def(path):
    netlist = Netlist()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS|PINS)\s", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                inst = plain(words[1])
                netlist.master[inst] = words[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if match:
                    netlist.place[inst] = (int(match.group(1)), int(match.group(2)))
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\w+)", " ".join(words))
                netlist.ports[plain(words[1])] = match.group(1).lower() if match else "inout"
            elif section == "NETS":
                net = plain(words[1])
                # Read the connections alone: a routed net's wiring that follows
                # its first "+" holds coordinates in the same brackets.
                connections = words[2:words.index("+")] if "+" in words else words[2:]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(connections)):
                    if inst == "PIN":
                        netlist.nets[net].append(("PIN", plain(pin)))
                    else:
                        netlist.connect(plain(inst), plain(pin), net)
    return netlist


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise SystemExit(f"FAIL: {path} holds {len(modules)} modules; give a flat netlist or the DEF")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for direction, body in re.findall(r"\b(input|output|inout)\b([^;]*);", text):
        for name in re.findall(identifier + r"(?:\s*\[[^\]]*\])?", re.sub(r"\[[^\]]*\]", "", body)):
            netlist.ports[plain(name.strip())] = direction
    for master, inst, body in re.findall(r"\n\s*(" + identifier + r")\s+(" + identifier + r")\s*\((\s*\..*?)\)\s*;", text, flags=re.S):
        inst = plain(inst.strip())
        netlist.master[inst] = master
        for pin, net in re.findall(r"\.(" + identifier + r")\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                netlist.connect(inst, pin, plain(net.strip()).replace(" ", ""))
    for net in list(netlist.nets):
        base = net.split("[")[0]
        if net in netlist.ports or base in netlist.ports:
            netlist.nets[net].append(("PIN", net))
    return netlist


class Checker:
    def __init__(self, netlist, directions, exclude):
        self.netlist = netlist
        self.directions = directions
        self.exclude = re.compile(exclude)
        self.failures = []
        self.root_cache = {}

    def fail(self, message, kind=None):
        kind = kind or message
        self.failures.append(kind)
        shown = self.failures.count(kind)
        if shown <= 5:
            print("FAIL:", message)
        elif shown == 6:
            print(f"FAIL: more of the kind above follow, not shown")

    def excluded(self, inst):
        """Flops of the TAP: those named by the pattern and all on the JTAG clock."""
        if self.exclude.search(inst):
            return True
        return self.clock_root(self.net_of(inst, "CLK")).rstrip("~") == "u_pad_jtag_tck"

    def direction(self, inst, pin):
        return self.directions.get(self.netlist.master.get(inst, ""), {}).get(pin, "unknown")

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.netlist.nets.get(net, [])
                   if inst != "PIN" and self.direction(inst, pin) == "output"]
        if drivers:
            return drivers[0]
        for inst, pin in self.netlist.nets.get(net, []):
            if inst == "PIN" and self.netlist.ports.get(pin) == "input":
                return ("PIN", pin)
        return None

    def net_of(self, inst, pin):
        return self.netlist.pins.get(inst, {}).get(pin)

    def clock_root(self, net):
        start = net
        if start in self.root_cache:
            return self.root_cache[start]
        root, invert, seen = None, 0, set()
        while root is None:
            if net is None or net in seen:
                root = "undriven"
                break
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                root = "undriven:" + str(net)
            elif driver[0] == "PIN":
                root = "port:" + driver[1]
            else:
                inst, master = driver[0], self.netlist.master[driver[0]]
                if is_buffer(master):
                    net = self.net_of(inst, "A")
                elif is_inverter(master):
                    net = self.net_of(inst, "A")
                    invert ^= 1
                elif master in CLOCK_GATES:
                    net = self.net_of(inst, "CLK")
                else:
                    root = inst
        result = root + ("~" if invert else "")
        self.root_cache[start] = result
        return result

    def source(self, inst, pin, buffers_only=False):
        """Follow a pin's net back through buffers and inverter pairs to the driving cell."""
        net, invert, hops = self.net_of(inst, pin), 0, 0
        while True:
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return driver, invert, net
            master = self.netlist.master[driver[0]]
            if is_buffer(master) or (is_inverter(master) and not buffers_only):
                invert ^= is_inverter(master)
                net = self.net_of(driver[0], "A")
                hops += 1
                if hops > 1000:
                    return None, invert, net
                continue
            if driver[1] == "Q_N":
                invert ^= 1
            return driver, invert, net

    def trace_chain(self, index):
        """Walk chain index from its hookup buffer back to its scan-in pad."""
        hookup = f"u_core.u_scan_out_{index}"
        if hookup not in self.netlist.master:
            self.fail(f"chain {index}: hookup buffer {hookup} is missing")
            return None
        elements = []
        inst, pin = hookup, "A"
        seen = set()
        while True:
            driver, invert, net = self.source(inst, pin)
            where = f"chain {index} at {inst}/{pin}"
            if invert:
                self.fail(f"{where}: the scan path inverts")
            if driver is None:
                self.fail(f"{where}: the scan path has no driver (net {net})")
                return None
            if driver[0] == "PIN":
                self.fail(f"{where}: the scan path starts at port {driver[1]}, not at a pad")
                return None
            cell, output = driver
            master = self.netlist.master[cell]
            if cell in seen:
                self.fail(f"{where}: the chain loops through {cell}")
                return None
            seen.add(cell)
            if master in SCAN_FLOPS and output in ("Q", "Q_N"):
                elements.append(("flop", cell))
                inst, pin = cell, "SCD"
            elif master == LOCKUP and output == "Q":
                elements.append(("lockup", cell))
                inst, pin = cell, "D"
            elif master in INPUT_LATCHES and output == "Q":
                elements.append(("input", cell))
                inst, pin = cell, "D"
            elif master.startswith("sg13g2_IOPadIn"):
                if cell != f"u_pad_rx_data_{index}" or output != "p2c":
                    self.fail(f"chain {index}: starts at {cell}/{output}, not at u_pad_rx_data_{index}/p2c")
                break
            else:
                self.fail(f"{where}: the scan path is driven by {cell}/{output} ({master})")
                return None
        elements.reverse()
        return elements

    def path_cells(self, inst, pin):
        """Buffers and inverters that drive a pin, nearest first."""
        cells, net = [], self.net_of(inst, pin)
        while net and len(cells) < 1000:
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                break
            master = self.netlist.master[driver[0]]
            if not (is_buffer(master) or is_inverter(master)):
                break
            cells.append((driver[0], master))
            net = self.net_of(driver[0], "A")
        return cells

    def enable_root(self, inst, pin, buffers_only=False):
        driver, invert, _ = self.source(inst, pin, buffers_only)
        if driver is None or invert:
            return None
        return f"{driver[0]}/{driver[1]}"


def read_report(path):
    summary, order = {}, defaultdict(list)
    totals = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 2 and words[0] in ("chains", "flops", "lockups", "input_latches", "wire_um"):
                totals[words[0]] = int(float(words[1]))
            elif len(words) == 5 and words[2] in ("flop", "lockup", "input"):
                order[int(words[0])].append((words[2], words[3], words[4]))
            elif words[0].isdigit() and "|" in words:
                summary[int(words[0])] = {"length": int(words[1]), "lockups": int(words[2]),
                                          "scan_in": words[4], "scan_out": words[5],
                                          "first": words[6], "last": words[8]}
    return totals, summary, order


def lockup_places(elements):
    """Each lockup with the count of flops ahead of it."""
    places, ahead = [], 0
    for kind, name in elements:
        if kind == "flop":
            ahead += 1
        elif kind == "lockup":
            places.append((ahead, name))
    return places


def compare_reference(checker, traced, path):
    """Hold the traced chains to an earlier layout's report: chains, flop order, lengths and lockup places."""
    totals, _, order = read_report(path)
    print(f"Comparing the netlist's chains with the reference {path}")
    if totals.get("chains") != len(order):
        checker.fail(f"reference lists {totals.get('chains')} chains but orders {len(order)}")
    for index in sorted(set(order) | set(traced)):
        if index not in order:
            checker.fail(f"chain {index}: traced, but not in the reference")
            continue
        if index not in traced:
            checker.fail(f"chain {index}: in the reference, but not traced")
            continue
        reference = [(kind, name) for kind, name, _ in order[index]]
        found = traced[index]
        reference_flops = [name for kind, name in reference if kind == "flop"]
        found_flops = [name for kind, name in found if kind == "flop"]
        if len(found_flops) != len(reference_flops):
            checker.fail(f"chain {index}: {len(found_flops)} flops, {len(reference_flops)} in the reference",
                         "reference length")
        for position, (first, second) in enumerate(zip(found_flops, reference_flops)):
            if first != second:
                checker.fail(f"chain {index}: flop {position} is {first}, {second} in the reference", "reference order")
                break
        inputs = [name for kind, name in found if kind == "input"]
        reference_inputs = [name for kind, name in reference if kind == "input"]
        if inputs != reference_inputs:
            checker.fail(f"chain {index}: input latches {inputs or 'none'}, {reference_inputs or 'none'} in the reference",
                         "reference inputs")
        if lockup_places(found) != lockup_places(reference):
            checker.fail(f"chain {index}: lockups after flops {lockup_places(found)}, "
                         f"{lockup_places(reference)} in the reference", "reference lockups")
        elif found == reference:
            count = len(lockup_places(found))
            print(f"  chain {index}: {len(found_flops)} flops and {count} lockup{'' if count == 1 else 's'} "
                  f"as in the reference")


def main():
    parser = argparse.ArgumentParser(description="Hold a stitched netlist and its chain report to the scan targets.")
    parser.add_argument("--report", help="chain report of the stitching step (default: the reference)")
    parser.add_argument("--reference", help="chain report of an earlier layout, whose chains must stay as they are")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--verilog", help="flat gate-level netlist, in place of the DEF")
    parser.add_argument("--lef", action="append", help="LEF files for pin directions (default: the kit's)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--exclude", default=r"^u_core[./]u_tap[./]",
                        help="flops kept off the chains besides those on the JTAG clock")
    parser.add_argument("--enable-fanout", type=int, help="largest fanout allowed on the scan enable's nets")
    parser.add_argument("--buffers-only", action="store_true",
                        help="fail a clock gate's test enable that passes an inverter, even one of a pair")
    args = parser.parse_args()

    args.report = args.report or args.reference
    for path in (args.report, args.def_file or args.verilog) + ((args.reference,) if args.reference else ()):
        if not path or not os.path.isfile(path):
            print(f"FAIL: input {path} not found")
            return 1
    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "ihp-sg13g2/libs.ref/*/lef/*.lef")))
    lefs = [path for path in lefs if not path.endswith("_notracks.lef")]
    if not lefs:
        print("FAIL: no LEF files found for pin directions")
        return 1

    print(f"Reading {len(lefs)} LEF files")
    directions = read_lef_directions(lefs)
    source = args.def_file or args.verilog
    print(f"Reading {source}")
    netlist = read_def(source) if args.def_file else read_verilog(source)
    print(f"  {len(netlist.master)} instances, {len(netlist.nets)} nets")
    missing = sorted({master for master in netlist.master.values() if master not in directions})
    if missing:
        print(f"  note: no LEF for {', '.join(missing[:5])}; their pins drive nothing here")
    checker = Checker(netlist, directions, args.exclude)
    print(f"Reading {args.report}")
    totals, summary, order = read_report(args.report)

    # Chain count and report totals
    print("Checking chain count and lengths")
    if totals.get("chains") != args.chains or len(summary) != args.chains:
        checker.fail(f"report lists {totals.get('chains')} chains ({len(summary)} rows), {args.chains} expected")

    # Trace every chain in the netlist
    traced = {}
    for index in range(args.chains):
        elements = checker.trace_chain(index)
        if elements is not None:
            traced[index] = elements
    lengths = {index: sum(kind == "flop" for kind, _ in elements) for index, elements in traced.items()}
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        checker.fail(f"chain lengths {sorted(lengths.values())} differ by more than one")

    # Compare with the report
    print("Comparing the netlist's chains with the report")
    for index, elements in traced.items():
        reported = [(kind, name) for kind, name, _ in order.get(index, [])]
        if reported != elements:
            position = next((k for k, (a, b) in enumerate(zip(reported, elements)) if a != b),
                            min(len(reported), len(elements)))
            checker.fail(f"chain {index}: the netlist differs from the report at position {position} "
                         f"({len(elements)} elements against {len(reported)} reported)")
        row = summary.get(index)
        flops = [name for kind, name in elements if kind == "flop"]
        if row and flops:
            expected = (lengths[index], sum(kind == "lockup" for kind, _ in elements), flops[0], flops[-1],
                        f"u_pad_rx_data_{index}/p2c", f"u_core.u_scan_out_{index}/A")
            found = (row["length"], row["lockups"], row["first"], row["last"], row["scan_in"], row["scan_out"])
            if expected != found:
                checker.fail(f"chain {index}: summary row {found} does not match the netlist {expected}")

    # Chains against an earlier layout's, which a change in metal alone keeps
    if args.reference:
        compare_reference(checker, traced, args.reference)

    # Every flop outside the excluded block on exactly one chain
    print("Checking flop coverage")
    on_chain = Counter(name for elements in traced.values() for kind, name in elements if kind == "flop")
    flops = [inst for inst, master in netlist.master.items() if master in SCAN_FLOPS | PLAIN_FLOPS]
    excluded = {inst for inst in flops if checker.excluded(inst)}
    for inst in flops:
        if inst in excluded:
            if inst in on_chain:
                checker.fail(f"{inst} is excluded but on a chain", "excluded")
            continue
        if netlist.master[inst] not in SCAN_FLOPS:
            checker.fail(f"{inst} is still a plain flop ({netlist.master[inst]})", "plain")
        elif on_chain[inst] != 1:
            checker.fail(f"{inst} is on {on_chain[inst]} chains", "coverage")
    if totals.get("flops") != len(flops) - len(excluded):
        checker.fail(f"report counts {totals.get('flops')} flops, the netlist has {len(flops) - len(excluded)} to scan")

    # Scan enable on every scan flop and every clock gate, through buffers and
    # inverter pairs alone, so that a gate follows its own enable in capture
    print("Checking scan enables")
    enable = "u_pad_scan_en/p2c"
    for inst, master in netlist.master.items():
        if master in SCAN_FLOPS:
            root = checker.enable_root(inst, "SCE")
            if root != enable:
                checker.fail(f"{inst}/SCE comes from {root}, not {enable}", "enable")
        elif master == "sg13g2_slgcp_1":
            root = checker.enable_root(inst, "SCE", args.buffers_only)
            if root != enable:
                checker.fail(f"{inst}/SCE comes from {root}, not from {enable} alone", "gate enable")
        elif master in CLOCK_GATES:
            checker.fail(f"{inst} is a clock gate without a test enable ({master})")
    enable_net = checker.net_of("u_pad_scan_en", "p2c")
    stack, widest, buffers = [enable_net], 0, 0
    while stack:
        net = stack.pop()
        loads = [(inst, pin) for inst, pin in netlist.nets.get(net, []) if inst != "PIN" and checker.direction(inst, pin) != "output"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if is_buffer(netlist.master[inst]) or is_inverter(netlist.master[inst]):
                buffers += 1
                stack.append(checker.net_of(inst, "X" if is_buffer(netlist.master[inst]) else "Y"))
    print(f"  scan enable tree: {buffers} buffers, largest fanout {widest}")
    if args.enable_fanout and widest > args.enable_fanout:
        checker.fail(f"scan enable net has a fanout of {widest}, over {args.enable_fanout}")

    # Lockups at clock tree changes, none needed elsewhere
    print("Checking lockups and chain ends")
    lockup_count = 0
    for index, elements in traced.items():
        previous = None
        pending = []
        for kind, name in elements:
            if kind == "input":
                continue
            if kind == "lockup":
                pending.append(name)
                continue
            domain = checker.clock_root(checker.net_of(name, "CLK"))
            if previous is not None:
                launch, launch_domain = previous
                needed = launch_domain != domain and launch_domain.endswith("~") == domain.endswith("~")
                if not launch_domain.endswith("~") and domain.endswith("~"):
                    checker.fail(f"chain {index}: {launch} (rising) feeds {name} (falling)")
                if needed and len(pending) != 1:
                    checker.fail(f"chain {index}: {launch} ({launch_domain}) feeds {name} ({domain}) through {len(pending)} lockups")
                if not needed and pending:
                    print(f"  note: chain {index} has a lockup between flops of one tree, before {name}")
                for lockup in pending:
                    gate = checker.clock_root(checker.net_of(lockup, "GATE_N"))
                    if gate != launch_domain:
                        checker.fail(f"{lockup}: GATE_N is on {gate}, the launching flop {launch} on {launch_domain}")
                    reset, invert, _ = checker.source(lockup, "RESET_B")
                    if reset is None or invert or netlist.master.get(reset[0]) != "sg13g2_tiehi":
                        checker.fail(f"{lockup}: RESET_B is not tied high")
                    if "stage1_q" in launch:
                        checker.fail(f"{lockup}: fed by the synchronizer first stage {launch}")
            elif pending:
                checker.fail(f"chain {index}: lockup ahead of the first flop")
            lockup_count += len(pending)
            pending = []
            previous = (name, domain)
        if pending:
            checker.fail(f"chain {index}: lockup behind the last flop")
        flops_in_chain = [name for kind, name in elements if kind == "flop"]
        if flops_in_chain and "stage1_q" in flops_in_chain[-1]:
            checker.fail(f"chain {index} ends on the synchronizer first stage {flops_in_chain[-1]}")

    # Input latches and delay cells at the scan inputs
    # Chains held to a reference keep its inputs, which may have no latch.
    print("Checking input latches")
    required = not args.reference
    if required and totals.get("input_latches") != args.chains:
        checker.fail(f"report counts {totals.get('input_latches')} input latches, {args.chains} expected")
    input_count, shared_nets, delay_cells = 0, 0, 0
    for index, elements in traced.items():
        inputs = [position for position, (kind, _) in enumerate(elements) if kind == "input"]
        flops_in_chain = [name for kind, name in elements if kind == "flop"]
        if not flops_in_chain:
            continue
        first = flops_in_chain[0]
        if len(inputs) > 1 or inputs not in ([], [0]):
            checker.fail(f"chain {index}: input latches at positions {inputs}, one expected ahead of the first flop")
            continue
        if inputs:
            latch = elements[0][1]
            path = checker.path_cells(latch, "D") + checker.path_cells(first, "SCD")
        else:
            latch = None
            path = checker.path_cells(first, "SCD")
            if required:
                checker.fail(f"chain {index}: no input latch between u_pad_rx_data_{index} and its first flop", "no input")

        # Delay cells between the pad and the first flop
        delays = [f"{cell} ({master})" for cell, master in path if master.startswith("sg13g2_dlygate")]
        delay_cells += len(delays)
        if required and delays:
            checker.fail(f"chain {index}: delay cells on the scan input: {', '.join(delays)}", "input delay")
        if latch is None:
            print(f"  chain {index}: no input latch, {len(path)} cells on the scan input, {len(delays)} delay cells")
            continue

        # Latch clock from the first flop's own clock source, on the tails' tree
        input_count += 1
        gate_net, clock_net = checker.net_of(latch, "GATE"), checker.net_of(first, "CLK")
        gate_source, gate_invert, _ = checker.source(latch, "GATE")
        clock_source, clock_invert, _ = checker.source(first, "CLK")
        if gate_net is None or (gate_source, gate_invert) != (clock_source, clock_invert):
            gate_from = "/".join(gate_source or ["nothing"]) + (" inverted" if gate_invert else "")
            clock_from = "/".join(clock_source or ["nothing"]) + (" inverted" if clock_invert else "")
            checker.fail(f"{latch}: GATE on net {gate_net} from {gate_from}, the first flop {first} on net "
                         f"{clock_net} from {clock_from}", "input clock")
        shared_nets += gate_net == clock_net
        if checker.clock_root(clock_net) != checker.clock_root(checker.net_of(flops_in_chain[-1], "CLK")):
            checker.fail(f"chain {index}: starts on the tree {checker.clock_root(clock_net)}, not on its tail's")
        print(f"  chain {index}: {latch} ({netlist.master[latch]}) ahead of {first} "
              f"{'on its clock net' if gate_net == clock_net else 'on a clock leaf of the same source'}, "
              f"{len(path)} cells on the scan input, {len(delays)} delay cells")
    print(f"  {input_count} input latches, {shared_nets} on their first flop's own clock net, "
          f"{delay_cells} delay cells on the scan inputs")

    domains = Counter(checker.clock_root(checker.net_of(name, "CLK"))
                      for elements in traced.values() for kind, name in elements if kind == "flop")
    print(f"Chains: {len(traced)} traced, lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}, "
          f"{sum(lengths.values())} flops ({len(excluded)} left out), {input_count} input latches, {lockup_count} lockups")
    for domain, count in sorted(domains.items()):
        print(f"  clock tree {domain}: {count} flops")
    if checker.failures:
        kinds = len(set(checker.failures))
        print(f"FAIL: {len(checker.failures)} problems of {kinds} kinds")
        return 1
    print("PASS: scan chains meet the targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of two sign-off runs side by side"""

import argparse
import collections
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402
import power_units  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CYCLES_PER_S = breakdown.CYCLES_PER_S
PERIOD_NS = 1e9 / CYCLES_PER_S
VDD = breakdown.VDD

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_ROOTS = [("u_pad_clk", "clk"), (breakdown.RX_CLOCK_MUX, "rx_clk"), ("u_pad_jtag_tck", "jtag_tck")]
STATES = ["000", "001", "010", "011", "100", "101", "110", "111"]

GROUP_FIGURES = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                 ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
                 ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                 ("macro", "macro_power_mw"), ("pad", "pad_power_mw")]

# Changes of release 1.4 and the savings that run m01 expected of them (mW)
CHANGES = [
    ("configuration registers, SPI and read pipeline", "flops: configuration", 4.514),
    ("discipline loop and its multiplier", "flops: discipline", 2.473),
    ("receive FIFO entries", "flops: FIFO entries", 0.340),
    ("BIST engine and collars", "flops: BIST", 1.149),
    ("remaining channel flops", "flops: channels", 0.468),
    ("clock trees (buffers)", "clock tree", 2.662),
    ("delay memory", "memory: delay memory (2P 256x32)", 0.186),
    ("code memories", "memory: code memories (1P 1024x32)", 0.396),
    ("message memories", "memory: message memories (1P 256x32)", 0.364),
    ("ramp memory", "memory: ramp memory (1P 256x16)", 0.503),
    ("hold buffers", "hold buffers", 0.108),
    ("signal wire", "signal wire", 0.284),
    ("other flops (canceller, combiner, receive interface, register bus and counters, TAP)", "flops: other", None),
    ("other logic", "logic", None),
]

FLOP_CHANGES = [
    ("flops: configuration", r"^(\w+ \(4 channels\)|registers: config|SPI|registers: read)"),
    ("flops: discipline", r"^discipline"),
    ("flops: FIFO entries", r"^receive FIFO entries$"),
    ("flops: BIST", r"^BIST"),
    ("flops: channels", r"^channel"),
]

# Memory clock edges by state, one port or test port at a time
COUNT_LINE = re.compile(r"^power count plb_tb\.dut\.(\S+)\.u_power_count_\w+ (\w+): edges by MEN WEN REN "
                        + " ".join(f"{state} (\\d+)" for state in STATES) + r", test (\d+), window (\S+) (\S+)$")


def fail(message):
    sys.exit(f"power_compare: FAIL, {message}")


def say(message):
    print(f"power_compare: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def signed(watts):
    return f"{watts * 1e3:+.3f}"


table = breakdown.table


def flop_change(group):
    for label, pattern in FLOP_CHANGES:
        if re.search(pattern, group):
            return label
    return "flops: other"


def gate_group(name):
    name = re.sub(r"^u_core\.", "", name)
    name = re.sub(r"\.u_gate$", "", name)
    name = re.sub(r"u_channel_\d", "u_channel_*", name)
    name = re.sub(r"^spare_g\d+_", "spare_g*_", name)
    name = re.sub(r"\.u_[iq]_gate$", ".u_i_gate, u_q_gate", name)
    name = re.sub(r"\.u_gate_(re|im)$", ".u_gate_re, u_gate_im", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def clock_trees(masters, outputs, load_pins):
    """Buffers, gates and sinks below each clock root, gates included"""
    parent = {}
    sinks = collections.defaultdict(list)
    root_of = {}
    for root, clock in CLOCK_ROOTS:
        if root not in masters:
            fail(f"no clock root {root} in the netlist")
        stack = [(net, root) for net in outputs[root]]
        seen = set()
        while stack:
            net, driver = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in load_pins.get(net, []):
                master = masters[inst]
                through = ((breakdown.BUFFER.match(master) and power_units.CLOCK_TREE.match(inst))
                           or (breakdown.CLOCK_GATE.match(master) and pin == "CLK"))
                if through and inst not in parent:
                    parent[inst] = driver
                    root_of[inst] = clock
                    stack += [(following, inst) for following in outputs[inst]]
                if not through:
                    sinks[driver].append((inst, pin))
    children = collections.defaultdict(list)
    for node, driver in parent.items():
        children[driver].append(node)
    return parent, sinks, children, root_of


def below_gate(gate, masters, sinks, children):
    """Flops and gates that a gate clocks through clock buffers"""
    flops = []
    gates = []
    stack = [gate]
    while stack:
        node = stack.pop()
        for inst, _ in sinks.get(node, []):
            if breakdown.FLOP.match(masters[inst]):
                flops.append(inst)
        for child in children.get(node, []):
            if breakdown.CLOCK_GATE.match(masters[child]):
                gates.append(child)
            else:
                stack.append(child)
    return flops, gates


def run_libraries(run):
    """Typical Liberty files of the run's power script"""
    script = open(need(os.path.join(run, "power", "power.tcl"))).read()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        fail(f"{run}/power/power.tcl gives no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def clock_energies(libraries, master):
    """Energy of a clock edge (pJ, rise and fall) in each state of MEN, WEN and REN, for each clock pin"""
    for path in libraries:
        text = open(need(path)).read()
        name = re.search(r"library\s*\(\s*(\S+?)\s*\)", text)
        if name and name.group(1).startswith(master + "_"):
            break
    else:
        fail(f"no Liberty of {master} among the run's libraries")
    energies = {}
    for pin in re.findall(r"pin\((\w*CLK)\)\s*\{", text):
        start = text.index(f"pin({pin})")
        following = re.search(r"\b(pin|bus)\s*\(", text[start + 1:])
        block = text[start:start + 1 + following.start()] if following else text[start:]
        prefix = pin[:-len("CLK")]
        table_of = {}
        for when, rise, fall in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.e]+)\);'
                                           r'\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([-\d.e]+)\);', block):
            expression = when.replace("!", " not ").replace("&", " and ")
            for term in ("MEN", "WEN", "REN"):
                expression = expression.replace(prefix + term, term)
            for state in STATES:
                values = dict(zip(("MEN", "WEN", "REN"), (bit == "1" for bit in state)))
                try:
                    holds = eval(expression, {}, values)
                except SyntaxError:
                    fail(f"condition {when!r} of {master} pin {pin} cannot be read")
                if holds:
                    if state in table_of:
                        fail(f"two conditions of {master} pin {pin} hold in state {state}")
                    table_of[state] = float(rise) + float(fall)
        if table_of:
            missing = [state for state in STATES if state not in table_of]
            if missing:
                fail(f"{master} pin {pin} gives no clock energy in states {', '.join(missing)}")
            energies[pin] = table_of
    if not energies:
        fail(f"no clock pin energy in the Liberty of {master}")
    return energies


# Lines added to sign-off's power script: every memory pin but the clocks
# keeps its duty at no toggle, so that a macro draws its clock pins' power
# and its leakage alone.
CLOCK_PINS_ONLY = r"""
# Keep only the memories' clock pins toggling
foreach inst [sta::network_leaf_instances] {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set port [lindex [split [get_full_name $pin] /] end]
        if {[string match *CLK $port]} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} continue
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}
"""


def simulate(commit, run, span, folder, simulator, label):
    """Memory clock edges by state over the run's power window, from the RTL of a commit"""
    inputs = json.load(open(need(os.path.join(run, "report.json")))).get("inputs", {})
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", PROJECT, "archive", commit, "rtl", "tb", "tests/cases", "design.json"],
                             capture_output=True)
    if archive.returncode:
        fail(f"git archive of {commit} failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as stream:
        stream.extractall(folder)

    # Hold the sources to those of the run
    design = json.load(open(os.path.join(folder, "design.json")))
    sources = design["files"] + design["bench"]["files"]
    differ = [path for path in sources if path in inputs
              and hashlib.sha256(open(os.path.join(folder, path), "rb").read()).hexdigest() != inputs[path]]
    if differ:
        fail(f"{label}: {len(differ)} sources of commit {commit} differ from those of {run}, {differ[0]} first")
    checked = sum(path in inputs for path in sources)
    say(f"{label}: RTL and testbench of commit {commit}, {checked} of {len(sources)} files held to the run's")

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    files += [os.path.join(folder, path) for path in sources]
    files.append(os.path.join(PROJECT, "scripts", "power_counts.sv"))
    with open(os.path.join(folder, "files.f"), "w") as stream:
        stream.write("\n".join(need(path) for path in files) + "\n")

    # Run the workload from the copy's root, where the bench finds its vectors
    start, end = span
    log = os.path.join(folder, "sim.log")
    say(f"{label}: simulating the workload with memory counts from {start:.1f} to {end:.1f} ns in {folder}")
    with open(log, "w") as stream:
        status = subprocess.run([simulator, "files.f", design["bench"]["top"], "+define+FUNCTIONAL", "+test=workload",
                                 f"+period_ns={PERIOD_NS:g}", f"+count_from_ns={start}", f"+count_to_ns={end}"],
                                cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = open(log).read()
    if status or "BENCH PASS" not in text:
        fail(f"{label}: the workload did not pass, see {log}")
    for key, value in zip(("workload_from_ns", "workload_to_ns"), span):
        match = re.search(rf"^FIGURE {key} (\S+)$", text, re.M)
        if not match or abs(float(match.group(1)) - value) > 0.05:
            fail(f"{label}: the simulation's {key} is not the run's {value}, see {log}")

    counts = {}
    for line in text.splitlines():
        if not line.startswith("power count "):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            fail(f"{label}: count line cannot be read: {line[:120]!r}")
        path, port = match.group(1), match.group(2)
        counts[(path, port + "_CLK")] = ([int(value) for value in match.group(*range(3, 11))], int(match.group(11)))
    if not counts:
        fail(f"{label}: the simulation printed no memory counts, see {log}")
    cycles = round((end - start) / PERIOD_NS)
    for (path, pin), (edges, _) in counts.items():
        if "BIST" not in pin and abs(sum(edges) - cycles) > 1:
            fail(f"{label}: {path} {pin} has {sum(edges)} edges in the window of {cycles} cycles")
    say(f"{label}: {len(counts)} memory clock pins counted over {cycles} cycles")
    return counts


def window(folder, figures):
    """Power window of a run in ns"""
    if "bench_workload_from_ns" in figures and "bench_workload_to_ns" in figures:
        return figures["bench_workload_from_ns"], figures["bench_workload_to_ns"]

    # A run of the power check alone has no bench figures, but its activity
    # simulation names the window on its command line.
    command = need(os.path.join(folder, "activity", "run.log.cmd"))
    found = [re.search(rf"\+so_{edge}_ns=(\S+)", open(command).read()) for edge in ("from", "to")]
    if not all(found):
        fail(f"{folder} gives no power window, neither in report.json nor in {command}")
    start, end = (float(match.group(1)) for match in found)
    if abs((end - start) - figures.get("workload_ns", end - start)) > 0.05:
        fail(f"the window of {command} is not the run's workload_ns")
    return start, end


class Run:
    """A sign-off run, its netlist and what is derived from them"""

    def __init__(self, label, folder, netlist, def_file, directions):
        self.label = label
        self.folder = folder
        say(f"{label}: reading {folder}")
        self.instances = power_units.read_instances(need(os.path.join(folder, "power", "instances.tsv")))
        self.figures = json.load(open(need(os.path.join(folder, "report.json"))))["figures"]
        for _, key in GROUP_FIGURES:
            if key not in self.figures:
                fail(f"{folder}/report.json has no figure {key}")
        self.window = window(folder, self.figures)
        for parts in (("internal_power_mw", "switching_power_mw", "leakage_power_mw"),
                      ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                       "pad_power_mw")):
            if abs(sum(self.figures[key] for key in parts) - self.figures["power_mw"]) > 0.01:
                fail(f"{label}: sign-off's {', '.join(parts)} do not add up to its power_mw")
        self.activity = breakdown.read_activity(need(os.path.join(folder, "activity", "activity.tcl")))
        if abs(self.activity["clk"][0] / 2 - CYCLES_PER_S) > 1:
            fail(f"{label}: clk toggles at {self.activity['clk'][0]:g}/s, not at 100 MHz")
        (self.masters, self.drivers, self.loads, self.inputs,
         self.outputs) = power_units.read_netlist(need(netlist), directions)
        say(f"{label}: {len(self.instances)} instances, {len(self.masters)} in {netlist}")
        self.unit_of = power_units.assign_units(self.instances, self.masters, self.drivers, self.loads, self.inputs,
                                                self.outputs, netlist)
        self.power = {name: (master, internal, switching, leakage, total)
                      for name, master, internal, switching, leakage, total in self.instances}
        self.core = sum(entry[4] for name, entry in self.power.items() if self.unit_of[name] != "pads")
        figure = self.figures["power_mw"] - self.figures["pad_power_mw"]
        if abs(self.core * 1e3 - figure) > 0.01:
            fail(f"{label}: the core adds up to {self.core * 1e3:.3f} mW, sign-off gives {figure:.3f} mW")
        self.load_pins = collections.defaultdict(list)
        for inst, pins in self.inputs.items():
            for pin, net in pins:
                self.load_pins[net].append((inst, pin))
        self.parent, self.sinks, self.children, self.root_of = clock_trees(self.masters, self.outputs, self.load_pins)
        self.gates = sorted(name for name in self.parent if breakdown.CLOCK_GATE.match(self.masters[name]))
        self.holds = {name for name, entry in self.power.items()
                      if breakdown.HOLD.match(name) or breakdown.DELAY.match(entry[0])}
        say(f"{label}: core {self.core * 1e3:.3f} mW, {len(self.gates)} clock gates, {len(self.holds)} hold buffers")

        say(f"{label}: reading the nets of {def_file}")
        self.nets = breakdown.read_def_nets(need(def_file), directions, self.masters)
        self.caps = breakdown.read_spef_caps(need(os.path.join(folder, "parasitics", "typ_1p20V_25C.spef")))
        self.wire_length = sum(length for length, _ in self.nets.values())
        if "wire_length_um" in self.figures and abs(self.wire_length - self.figures["wire_length_um"]) > \
                0.01 * self.figures["wire_length_um"]:
            fail(f"{label}: the DEF's nets add up to {self.wire_length:.0f} um, sign-off gives "
                 f"{self.figures['wire_length_um']:.0f} um")

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.label}: no activity for pin {pin}")
        return self.activity[pin]

    def partition(self):
        """The core in the groups of the changes, signal wire apart"""
        groups = collections.defaultdict(float)
        category = {}
        gate_flops = {gate: below_gate(gate, self.masters, self.sinks, self.children)[0] for gate in self.gates}
        for name, (master, internal, switching, leakage, total) in self.power.items():
            if self.unit_of[name] == "pads":
                continue
            if breakdown.FLOP.match(master):
                kind = flop_change(breakdown.flop_group(name))
            elif breakdown.MEMORY.match(master):
                kind = "memory: " + power_units.MEMORIES[master]
            elif breakdown.CLOCK_GATE.match(master):
                votes = collections.Counter(flop_change(breakdown.flop_group(flop)) for flop in gate_flops.get(name, []))
                kind = votes.most_common(1)[0][0] if votes else "flops: other"
            elif power_units.CLOCK_TREE.match(name) or name == breakdown.RX_CLOCK_MUX:
                kind = "clock tree"
            elif name in self.holds:
                kind = "hold buffers"
            else:
                kind = "logic"
            category[name] = kind
            groups[kind] += total

        # Move the wire of signal nets from their drivers to a group of its own
        clock_nets = {net for name in self.parent for net in self.outputs[name]}
        clock_nets |= {net for root, _ in CLOCK_ROOTS for net in self.outputs[root]}
        length = 0.0
        for net, (net_length, driver) in self.nets.items():
            if driver is None or driver[1] is None or net in clock_nets:
                continue
            inst, pin = driver
            kind = category.get(inst)
            if kind is None or kind.startswith("memory") or kind == "clock tree":
                continue
            toggles = self.activity.get(f"{inst}.{pin}", (0.0, 0.0))[0]
            wire = 0.5 * self.caps.get(net, 0.0) * 1e-12 * VDD ** 2 * toggles
            groups[kind] -= wire
            groups["signal wire"] += wire
            length += net_length
        self.signal_length = length
        if abs(sum(groups.values()) - self.core) > 1e-9:
            fail(f"{self.label}: the change groups do not add up to the core")
        return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side, name in (("before", "1.3"), ("after", "1.4")):
        parser.add_argument(f"--{side}", required=True, help=f"sign-off run folder of the {side} release")
        parser.add_argument(f"--{side}-netlist", required=True, help="final netlist of that run's layout")
        parser.add_argument(f"--{side}-def", help="final DEF of that layout, by default beside the netlist")
        parser.add_argument(f"--{side}-commit", required=True, help="commit of that run's RTL, for the memory counts")
        parser.add_argument(f"--{side}-name", default=name, help="name of the release in the tables")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""), help="RTL simulation script")
    parser.add_argument("--work", required=True, help="folder for the simulations and sta runs")
    parser.add_argument("--output", required=True, help="tables in Markdown")
    args = parser.parse_args()
    if not args.simulator:
        fail("no simulator given (--simulator or SIMULATOR)")

    directions = power_units.read_directions([need(path) for path in args.lef])
    runs = []
    for side in ("before", "after"):
        netlist = getattr(args, f"{side}_netlist")
        def_file = getattr(args, f"{side}_def") or re.sub(r"\.v$", ".def", netlist)
        runs.append(Run(getattr(args, f"{side}_name"), getattr(args, side), netlist, def_file, directions))
    old, new = runs
    names = [old.label, new.label]
    out = [f"# Power of release {old.label} and {new.label} at the workload", "",
           f"Runs: {old.folder} ({old.label}) and {new.folder} ({new.label}), typical corner.", ""]

    # Sign-off's groups
    rows = []
    for label, key in GROUP_FIGURES:
        before, after = old.figures[key] / 1e3, new.figures[key] / 1e3
        rows.append([label, mw(before), mw(after), signed(after - before)])
    rows.append(["core (total less pad)", mw(old.core), mw(new.core), signed(new.core - old.core)])
    out += ["## Sign-off's power groups", "",
            table(["Group", f"{names[0]} (mW)", f"{names[1]} (mW)", "Change (mW)"], rows), ""]
    say(f"core {old.core * 1e3:.3f} mW in {old.label}, {new.core * 1e3:.3f} mW in {new.label}")

    # Power by unit
    sums = []
    for run in runs:
        found = collections.defaultdict(float)
        for name, entry in run.power.items():
            found[run.unit_of[name]] += entry[4]
        if abs(sum(found.values()) * 1e3 - run.figures["power_mw"]) > 0.01:
            fail(f"{run.label}: the units add up to {sum(found.values()) * 1e3:.3f} mW, sign-off gives "
                 f"{run.figures['power_mw']:.3f} mW")
        sums.append(found)
    clocks = sorted({unit for found in sums for unit in found if unit.startswith("clock tree of ")})
    spares = ["spares"] if any("spares" in found for found in sums) else []
    order = [unit for unit in power_units.UNITS] + clocks + spares + ["rest", "pads"]
    rows = [[unit, mw(sums[0].get(unit, 0.0)), mw(sums[1].get(unit, 0.0)),
             signed(sums[1].get(unit, 0.0) - sums[0].get(unit, 0.0))] for unit in order]
    rows.append(["total", mw(sum(sums[0].values())), mw(sum(sums[1].values())),
                 signed(sum(sums[1].values()) - sum(sums[0].values()))])
    out += ["## Power by unit", "",
            "Units as ``scripts/power_units.py`` assigns them. Both totals are held to sign-off's.", "",
            table(["Unit", f"{names[0]} (mW)", f"{names[1]} (mW)", "Change (mW)"], rows), ""]
    say("units of both runs held to sign-off's totals")

    # Clock gates of the new release
    old_gates = set(old.gates)
    rows_of = collections.defaultdict(list)
    gated = 0
    for gate in new.gates:
        flops, nested = below_gate(gate, new.masters, new.sinks, new.children)
        clock = new.root_of[gate]
        enable = new.rate(f"{gate}.GCLK")[0] / new.rate(clock)[0] if new.rate(clock)[0] else 0.0
        rows_of[gate_group(gate)].append((len(flops), len(nested), enable, gate in old_gates, clock))
        gated += len(flops)
        if new.masters[gate] != GATE_CELL:
            fail(f"{new.label}: clock gate {gate} is {new.masters[gate]}, not {GATE_CELL}")
    rows = []
    for group, entries in sorted(rows_of.items(), key=lambda item: -sum(entry[0] for entry in item[1])):
        flops = [entry[0] for entry in entries]
        enables = [entry[2] for entry in entries]
        nested = sum(entry[1] for entry in entries)
        had = sum(entry[3] for entry in entries)
        rows.append([group, len(entries), f"{had} of {len(entries)}" if had else "new",
                     ", ".join(sorted({entry[4] for entry in entries})),
                     f"{sum(flops)}" + (f" ({min(flops)} to {max(flops)})" if len(flops) > 1 else "")
                     + (f", {nested} gates" if nested else ""),
                     f"{min(enables):.4f}" if len(enables) == 1 else f"{min(enables):.4f} to {max(enables):.4f}",
                     f"{sum(enables) / len(enables):.4f}"])
    new_flops = sum(1 for entry in new.power.values() if breakdown.FLOP.match(entry[0]))
    rows.append(["total", len(new.gates), f"{len(old_gates & set(new.gates))} of {len(new.gates)}", "-",
                 f"{gated} of {new_flops} flops", "-", "-"])
    out += [f"## Clock gates of {new.label}", "",
            f"Every {GATE_CELL} of {new.label}, grouped by RTL path with indices and channels as ``*``. Flops are "
            "those that a gate clocks through clock buffers (with the gates below it apart). The enable rate is "
            "the toggle rate of GCLK over that of the gate's clock (clk, or rx_clk for the receive FIFO), from the "
            f"run's activity. The second column tells how many of the group's gates {old.label} already had.", "",
            table(["Gates", "Count", f"In {old.label}", "Clock", "Flops", "Enable rate", "Mean"], rows), ""]
    say(f"{new.label}: {len(new.gates)} clock gates with {gated} flops, {len(old_gates & set(new.gates))} of them "
        f"in {old.label}")

    # Memories from exact counts
    corrected = {}
    memory_rows = []
    for run, side in zip(runs, ("before", "after")):
        libraries = run_libraries(run.folder)
        counts = simulate(getattr(args, f"{side}_commit"), run.folder, run.window,
                          os.path.join(args.work, f"sim_{side}"), args.simulator, run.label)
        clock_only = {name: values for name, _, *values in power_units.read_instances(breakdown.run_quiet(
            run.folder, os.path.join(args.work, f"clock_pins_{side}"), CLOCK_PINS_ONLY,
            "only the memories' clock pins toggling"))}
        window_s = (run.window[1] - run.window[0]) * 1e-9
        total_signoff = total_corrected = 0.0
        for name, (master, internal, switching, leakage, total) in sorted(run.power.items()):
            if not breakdown.MEMORY.match(master):
                continue
            energies = clock_energies(libraries, master)
            estimate = exact = 0.0
            ports = []
            for pin, energy in sorted(energies.items()):
                prefix = pin[:-len("CLK")]
                duty = [run.rate(f"{name}.{prefix}{term}")[1] for term in ("MEN", "WEN", "REN")]
                toggles = run.rate(f"{name}.{pin}")[0]
                for state in STATES:
                    chance = 1.0
                    for bit, value in zip(state, duty):
                        chance *= value if bit == "1" else 1 - value
                    estimate += chance * energy[state] * 1e-12 * toggles / 2
                if (name, pin) not in counts:
                    fail(f"{run.label}: no count for {name} {pin}")
                edges, _ = counts[(name, pin)]
                exact += sum(count * energy[state] * 1e-12 for count, state in zip(edges, STATES)) / window_s
                if "BIST" not in pin:
                    reads = edges[STATES.index("101")]
                    writes = edges[STATES.index("110")] + edges[STATES.index("111")]
                    ports.append(f"{prefix.rstrip('_')} {reads} r, {writes} w")
            signoff_clock = clock_only[name][3] - leakage
            if abs(signoff_clock - estimate) > 1e-3 * max(estimate, 1e-6):
                fail(f"{run.label}: sign-off's clock pin power of {name} is {signoff_clock * 1e3:.4f} mW, the "
                     f"product of independent duties gives {estimate * 1e3:.4f} mW")
            fixed = total - signoff_clock + exact
            corrected[(run.label, name)] = fixed
            total_signoff += total
            total_corrected += fixed
            memory_rows.append([name.replace("u_core.", "").replace(".u_macro", ""), run.label, mw(total),
                                mw(signoff_clock), mw(exact), mw(fixed), "; ".join(ports)])
        run.macro_signoff = total_signoff
        run.macro_corrected = total_corrected
        run.core_corrected = run.core - total_signoff + total_corrected
        if abs(total_signoff * 1e3 - run.figures["macro_power_mw"]) > 0.01:
            fail(f"{run.label}: the macros add up to {total_signoff * 1e3:.3f} mW, sign-off gives "
                 f"{run.figures['macro_power_mw']:.3f} mW")
        say(f"{run.label}: macros {total_signoff * 1e3:.3f} mW in sign-off, {total_corrected * 1e3:.3f} mW from "
            f"the counts, core {run.core_corrected * 1e3:.3f} mW corrected")
    memory_rows.sort(key=lambda row: (row[0], names.index(row[1])))
    out += ["## Memories", "",
            "Sign-off's clock pin power of each macro comes from a second run of the run's own power script in which "
            "every memory pin but the clocks keeps its duty and stops toggling. It equals, to 0.1%, the Liberty's "
            "clock pin energies weighted by the product of the MEN, WEN and REN duties, as though those pins were "
            "independent. The figure from the counts takes the state of MEN, WEN and REN at every rising clock edge "
            "of the power window, from the workload simulated on the run's RTL, and the typical Liberty's energy "
            "of that state. Corrected is sign-off's power with its clock pin part replaced by the counted one. Reads "
            "(r) and writes (w) are the functional edges with MEN and REN, or MEN and WEN, high in the window.", "",
            table(["Macro", "Release", "Sign-off (mW)", "Clock pins, sign-off (mW)", "Clock pins, counted (mW)",
                   "Corrected (mW)", "Accesses in the window"], memory_rows), ""]
    rows = [["core, sign-off", mw(old.core), mw(new.core), signed(new.core - old.core)],
            ["macros, sign-off", mw(old.macro_signoff), mw(new.macro_signoff),
             signed(new.macro_signoff - old.macro_signoff)],
            ["macros, counted", mw(old.macro_corrected), mw(new.macro_corrected),
             signed(new.macro_corrected - old.macro_corrected)],
            ["core, corrected", mw(old.core_corrected), mw(new.core_corrected),
             signed(new.core_corrected - old.core_corrected)]]
    out += ["## Corrected core power", "",
            "Corrected core power is sign-off's core power less sign-off's macro power plus the counted macro power.",
            "", table(["Figure", f"{names[0]} (mW)", f"{names[1]} (mW)", "Change (mW)"], rows), ""]

    # Savings of each change, measured against run m01's estimate
    parts = [run.partition() for run in runs]
    kinds = {kind for found in parts for kind in found}
    listed = {kind for _, kind, _ in CHANGES}
    if kinds - listed:
        fail(f"groups without a row: {', '.join(sorted(kinds - listed))}")
    memory_fix = collections.defaultdict(lambda: [0.0, 0.0])
    for run, index in zip(runs, (0, 1)):
        for name, entry in run.power.items():
            if breakdown.MEMORY.match(entry[0]):
                kind = "memory: " + power_units.MEMORIES[entry[0]]
                memory_fix[kind][index] += corrected[(run.label, name)] - entry[4]
    rows = []
    estimated = measured = counted = 0.0
    for label, kind, estimate in CHANGES:
        saving = parts[0].get(kind, 0.0) - parts[1].get(kind, 0.0)
        fixed = saving + memory_fix[kind][0] - memory_fix[kind][1]
        measured += saving
        counted += fixed
        estimated += estimate or 0.0
        rows.append([label, mw(parts[0].get(kind, 0.0)), mw(parts[1].get(kind, 0.0)), mw(saving),
                     mw(fixed) if kind in memory_fix else "", f"{estimate:.3f}" if estimate is not None else "-"])
    rows.append(["total", mw(old.core), mw(new.core), mw(measured), mw(counted), f"{estimated:.3f}"])
    if abs(measured - (old.core - new.core)) > 1e-9:
        fail("the savings do not add up to the change of the core")
    out += ["## Savings of each change", "",
            "The core of both runs is split into the same groups: flops by the change that gates them, each clock "
            "gate with the flops it clocks, the clock tree buffers of every clock, each kind of memory, the hold "
            "buffers, the wire of signal nets (0.5 C V^2 at the driver's toggle rate, with C the SPEF's wire "
            "capacitance, taken out of the driving cell's switching power) and the other logic. The saving is "
            f"{old.label} less {new.label}, in sign-off's figures and, for the memories, from the counts. Run m01's "
            "estimate for the clock tree counted only the leaf buffers of the gated flops, and its memory and wire "
            "rows the idle states and the wire of the ECOs alone. The hold buffers' row is without their wire, so "
            "it is below the figure in the last table.", "",
            table(["Change", f"{names[0]} (mW)", f"{names[1]} (mW)", "Saving, sign-off (mW)", "Saving, counted (mW)",
                   "Expected in m01 (mW)"], rows), ""]
    say(f"savings: {measured * 1e3:.3f} mW measured, {counted * 1e3:.3f} mW with counted memories, "
        f"{estimated:.3f} mW expected")

    # Hold buffers, wire and cells
    rows = []
    for label, values in (
            ("hold buffers", [f"{len(run.holds)}" for run in runs]),
            ("hold buffer power (mW)", [mw(sum(run.power[name][4] for name in run.holds)) for run in runs]),
            ("wire length, DEF (mm)", [f"{run.wire_length / 1e3:.1f}" for run in runs]),
            ("signal wire driven by the core's cells (mm)", [f"{run.signal_length / 1e3:.1f}" for run in runs]),
            ("signal wire power (mW)", [mw(part["signal wire"]) for part in parts]),
            ("cells at synthesis", [f"{run.figures['synth_cells']:,}" if "synth_cells" in run.figures
                                    else "not in the run" for run in runs]),
            ("placed cells", [f"{run.figures['placed_cells']:,}" if "placed_cells" in run.figures
                              else "not in the run" for run in runs]),
            ("clock gates", [f"{len(run.gates)}" for run in runs]),
            ("flops", [f"{sum(1 for entry in run.power.values() if breakdown.FLOP.match(entry[0]))}"
                       for run in runs])):
        rows.append([label] + values)
    out += ["## Hold buffers, wire and cells", "",
            "Hold buffers are the cells named hold* and the delay cells, as in run m01.", "",
            table(["Figure", names[0], names[1]], rows), ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write("\n".join(out))
    print("\n".join(out))
    say(f"PASS, core {old.core * 1e3:.3f} to {new.core * 1e3:.3f} mW (corrected {old.core_corrected * 1e3:.3f} to "
        f"{new.core_corrected * 1e3:.3f} mW); tables in {args.output}")


if __name__ == "__main__":
    main()

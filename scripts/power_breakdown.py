#!/usr/bin/env python3
"""Power of the core by group at the workload"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

CYCLES_PER_S = 1e8
VDD = 1.2

FLOP = re.compile(r"sg13g2_s?df")
MEMORY = re.compile(r"RM_IHPSG13_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
HOLD = re.compile(r"hold\d+$")
DELAY = re.compile(r"sg13g2_dlygate")
ECO_CELL = re.compile(r"(_\d+__eco\d+|eco\d+|_\d+__new)$")

# Channel configuration as packed in the register block, first field at the top
CHANNEL_FIELDS = [
    ("enable", 1, "CH_CTRL"), ("code_src", 1, "CH_CTRL"), ("mem_sel", 2, "CH_CTRL"),
    ("msg_en", 1, "CH_CTRL"), ("slots_log2", 3, "CH_CTRL"), ("carrier_inc", 32, "CARRIER_INC"),
    ("carrier_phase", 32, "CARRIER_PHASE"), ("code_inc", 32, "CODE_INC"), ("code_len", 14, "CODE_LEN"),
    ("gold_tap1", 4, "GOLD_TAPS"), ("gold_tap2", 4, "GOLD_TAPS"), ("slot_len", 16, "SLOT_LEN"),
    ("hop_seed", 8, "HOP_SEED"), ("gain", 8, "GAIN"), ("ramp_step", 8, "RAMP_STEP"),
    ("sym_epochs", 8, "SYM_EPOCHS"), ("msg_base", 7, "MSG_CFG"), ("msg_words", 7, "MSG_CFG"),
]

# Registers of the register block outside the channels
READ_PIPELINE = {"rdata_q", "global_rdata_q", "channel_rdata_q", "coef_rdata_q"}
BUS = {"wdata_q", "addr_q", "we_q", "ack_q", "bus_state_q", "channel_q", "sel_channel_q", "sel_code_q",
       "sel_coef_q", "sel_global_q", "sel_msg_q", "sel_ramp_q", "code_req_q", "msg_req_q", "ramp_req_q",
       "coef_write_q", "integ_write_q", "reject_clear_q", "ref_ch_change_q", "run_start_q"}

# Flop groups, first match wins
FLOP_GROUPS = [
    (r"u_core\.u_regs\.cfg_q\[\d+\]\[(\d+)\]", None),
    (r"u_core\.u_regs\.(\w+)", "registers"),
    (r"u_core\.u_spi\.", "SPI"),
    (r"u_core\.u_discipline\.u_multiplier\.", "discipline: multiplier"),
    (r"u_core\.u_discipline\.u_qualifier\.", "discipline: PPS qualifier"),
    (r"u_core\.u_discipline\.(\w+)", "discipline: {0}"),
    (r"u_core\.u_rx_if\.entry_[iq]_q", "receive FIFO entries"),
    (r"u_core\.u_rx_if\.", "receive interface, other"),
    (r"u_core\.u_channel_\d\.u_(\w+)\.u_collar\.", "BIST collars"),
    (r"u_core\.u_canceller\.u_delay\.u_collar\.", "BIST collars"),
    (r"u_core\.u_combiner\.u_ramp\.u_collar\.", "BIST collars"),
    (r"u_core\.u_bist\.", "BIST engine"),
    (r"u_core\.u_tap\.", "TAP"),
    (r"u_core\.u_channel_\d\.u_(\w+)\.", "channel {0}"),
    (r"u_core\.u_channel_\d\.", "channel top"),
    (r"u_core\.u_canceller\.g_tap\[\d+\]\.", "canceller taps"),
    (r"u_core\.u_canceller\.u_delay\.", "canceller delay line"),
    (r"u_core\.u_canceller\.", "canceller, other"),
    (r"u_core\.u_combiner\.u_ramp\.", "combiner ramp"),
    (r"u_core\.u_combiner\.", "combiner"),
    (r"u_core\.u_clocks\.", "reset synchronizers"),
]

# Planned changes and the register groups that each one gates
GATED_CHANGES = [
    ("configuration registers, SPI and read pipeline", r"^(\w+ \(4 channels\)|registers: config|SPI|registers: read)"),
    ("discipline loop and its multiplier", r"^discipline"),
    ("receive FIFO entries", r"^receive FIFO entries$"),
    ("BIST engine and collars", r"^BIST"),
    ("remaining channel flops", r"^channel"),
]

RX_CLOCK_MUX = "u_core.u_clocks.u_rx_clock_mux.u_mux"
RAMP_FRAME_CYCLES = 8
WIRE_GROWTH_1_1 = 1.035
WIRE_GROWTH_1_3 = 1.057


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def channel_field(bit):
    top = sum(width for _, width, _ in CHANNEL_FIELDS)
    for name, width, register in CHANNEL_FIELDS:
        top -= width
        if bit >= top:
            return name, register
    fail(f"bit {bit} lies outside the channel configuration")


def config_register(name):
    return name not in READ_PIPELINE and name not in BUS and not re.search(
        r"(count|status|irq_q|phase|run_q|ctrl_run)", name)


def flop_group(name):
    base = re.sub(r"\$.*$", "", name)
    for pattern, label in FLOP_GROUPS:
        match = re.match(pattern, base)
        if not match:
            continue
        if label is None:
            register = channel_field(int(match.group(1)))[1]
            return f"{register} (4 channels)"
        if label == "registers":
            register = match.group(1)
            if register in READ_PIPELINE:
                return "registers: read pipeline"
            if register in BUS:
                return "registers: bus and strobes"
            if config_register(register):
                return "registers: config, global"
            return "registers: counters and status"
        return label.format(*match.groups())
    return "other"


def register_of(name):
    """Register of a flop: its name without the bit, a channel field by channel"""
    base = re.sub(r"\$.*$", "", name)
    match = re.match(r"(u_core\.u_regs\.cfg_q\[\d+\])\[(\d+)\]$", base)
    if match:
        return f"{match.group(1)}.{channel_field(int(match.group(2)))[1]}"
    return re.sub(r"\[\d+\]$", "", base)


def gate_key(register):
    """The BIST logic is gated by collar and engine, the rest by register"""
    match = re.match(r"(.*\.u_collar)\.", register)
    if match:
        return match.group(1)
    return "u_core.u_bist" if register.startswith("u_core.u_bist.") else register


def read_activity(path):
    """Toggle rate and duty of every annotated pin"""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"line {number} of {path} cannot be read: {line.strip()[:100]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


# Lines added to sign-off's power script after its annotation
# The duty comes from the annotation's own table, because reading a pin's
# activity from sta after a change propagates the whole design again.
QUIET = r"""
# Quiet the data pins of every flop and the accesses of every memory
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set flop [regexp {^sg13g2_s?df} $cell]
    set memory [string match RM_IHPSG13_* $cell]
    if {!$flop && !$memory} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set port [lindex [split [get_full_name $pin] /] end]
        if {$flop && $port ni {D SCD Q Q_N}} continue
        if {$memory && ([get_property $pin direction] ne "input" || [string match *CLK $port])} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} continue
        set duty [lindex $::so::activity($name) 1]
        if {$memory && [string match *MEN $port]} { set duty 0 }
        sta::set_power_pin_activity $pin 0 $duty
    }
}
"""


def run_quiet(run, folder, lines=QUIET, what="quiet flops and memories"):
    """Sign-off's power run again, with lines added after its annotation"""
    script = open(need(os.path.join(run, "power", "power.tcl"))).read()
    anchor = "source $::so::annotate\n"
    if script.count(anchor) != 1:
        fail(f"{run}/power/power.tcl does not source its annotation once")
    script = script.replace(anchor, anchor + lines)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "instances.tsv")
    log = os.path.join(folder, "power.log")
    copy = os.path.join(folder, "power.tcl")
    if (os.path.isfile(table) and os.path.isfile(log) and os.path.isfile(copy)
            and open(copy).read() == script and "SCRIPT FINISHED" in open(log).read()):
        say(f"run with {what} already in {folder}, taken as it is")
        return table
    with open(copy, "w") as stream:
        stream.write(script)
    shutil.copy(need(os.path.join(run, "power", "ports.sdc")), folder)
    say(f"running sta on the run's inputs with {what} in {folder}")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", "power.tcl"],
                                cwd=folder, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status or "SCRIPT FINISHED" not in open(log).read():
        fail(f"the run with {what} failed, see {log}")
    if os.path.getsize(os.path.join(folder, "unannotated.txt")):
        fail(f"the run with {what} left pins unannotated, see {folder}/unannotated.txt")
    return table


def read_spef_caps(path):
    """Wire capacitance of every net in pF"""
    names = {}
    caps = {}
    with open(path) as stream:
        section = None
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                caps[net.replace("\\", "")] = float(words[2])
                section = "net"
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
                elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
    if not caps:
        fail(f"no net in {path}")
    return caps


def read_def_nets(path, directions, masters):
    """Routed length in um and driving pin of every net"""
    nets = {}
    scale = None
    with open(path) as stream:
        inside = False
        record = []
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            record.append(line)
            if line.rstrip().endswith(";"):
                nets_entry(record, nets, directions, masters, scale)
                record = []
    if not nets or scale is None:
        fail(f"no routed net in {path}")
    return nets


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets_entry(record, nets, directions, masters, scale):
    text = " ".join(line.strip() for line in record)
    head, _, routing = text.partition("+ ROUTED")
    words = head.split()
    if words[0] != "-":
        fail(f"net record cannot be read: {text[:100]!r}")
    name = words[1].replace("\\", "")
    driver = None
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        inst = inst.replace("\\", "")
        if inst == "PIN":
            driver = driver or (pin.replace("\\", ""), None)
            continue
        master = masters.get(inst)
        if master and directions.get((master, re.sub(r"\[\d+\]$", "", pin))) == "OUTPUT":
            driver = (inst, pin)
    length = 0
    for part in re.split(r"\bNEW\b", routing):
        points = POINT.findall(part)
        if "RECT" in part or len(points) < 2:
            continue
        x, y = points[0]
        for next_x, next_y in points[1:]:
            next_x = x if next_x == "*" else next_x
            next_y = y if next_y == "*" else next_y
            length += abs(int(next_x) - int(x)) + abs(int(next_y) - int(y))
            x, y = next_x, next_y
    nets[name] = (length / scale, driver)


def clock_tree(root, masters, outputs, load_pins):
    """Buffers, gates and sinks of the tree from a clock pad"""
    parent = {}
    sinks = collections.defaultdict(list)
    gates = {}
    stack = [(net, root) for net in outputs[root]]
    seen = set()
    while stack:
        net, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in load_pins.get(net, []):
            master = masters[inst]
            if BUFFER.match(master) and power_units.CLOCK_TREE.match(inst) and inst not in parent:
                parent[inst] = driver
                stack += [(following, inst) for following in outputs[inst]]
            elif CLOCK_GATE.match(master) and pin == "CLK":
                sinks[driver].append((inst, pin))
                gates[inst] = driver
                stack += [(following, inst) for following in outputs[inst]]
            else:
                sinks[driver].append((inst, pin))
    return parent, sinks, gates


def gate_kind(name):
    name = re.sub(r"^u_core\.", "", name)
    name = re.sub(r"\.u_gate$", "", name)
    name = re.sub(r"u_channel_\d", "u_channel_*", name)
    return "gated: " + re.sub(r"\[\d+\]", "[*]", name)


def table(header, rows, align=None):
    align = align or ["---"] + ["---:"] * (len(header) - 1)
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(align) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with power/, activity/ and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the run's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the run's layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--work", required=True, help="folder for the quiet sta run")
    parser.add_argument("--output", required=True, help="tables in Markdown")
    args = parser.parse_args()

    run = args.run
    instances = power_units.read_instances(need(os.path.join(run, "power", "instances.tsv")))
    say(f"{len(instances)} instances read from {run}/power/instances.tsv")
    figures = json.load(open(need(os.path.join(run, "report.json"))))["figures"]
    for key in ("power_mw", "pad_power_mw", "wire_length_um", "wire_capacitance_typ_1p20V_25C_pf"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")
    activity = read_activity(need(os.path.join(run, "activity", "activity.tcl")))
    say(f"{len(activity)} pin activities read")
    clock_rate = activity["clk"][0] / 2
    if abs(clock_rate - CYCLES_PER_S) > 1:
        fail(f"clk toggles at {activity['clk'][0]:g}/s, not at 100 MHz")

    directions = power_units.read_directions([need(path) for path in args.lef])
    masters, drivers, loads, inputs, outputs = power_units.read_netlist(need(args.netlist), directions)
    say(f"{len(masters)} instances read from {args.netlist}")
    unit_of = power_units.assign_units(instances, masters, drivers, loads, inputs, outputs, args.netlist)
    load_pins = collections.defaultdict(list)
    for inst, pins in inputs.items():
        for pin, net in pins:
            load_pins[net].append((inst, pin))

    power = {name: (master, internal, switching, leakage, total)
             for name, master, internal, switching, leakage, total in instances}
    core = sum(entry[4] for name, entry in power.items() if unit_of[name] != "pads")
    if abs(core * 1e3 - (figures["power_mw"] - figures["pad_power_mw"])) > 0.01:
        fail(f"the core adds up to {core * 1e3:.3f} mW, sign-off gives "
             f"{figures['power_mw'] - figures['pad_power_mw']:.3f} mW")
    say(f"core power {core * 1e3:.3f} mW, held to sign-off's figures")

    # Read the quiet run and hold every other cell to sign-off's figures
    quiet = {name: (master, *values) for name, master, *values in
             power_units.read_instances(run_quiet(run, args.work))}
    if set(quiet) != set(power):
        fail("the quiet run holds other instances than the sign-off run")
    changed = [name for name, entry in power.items()
               if not FLOP.match(entry[0]) and not MEMORY.match(entry[0])
               and abs(quiet[name][4] - entry[4]) > 1e-9 * max(abs(entry[4]), 1e-9)]
    if changed:
        fail(f"{len(changed)} cells other than flops and memories differ from sign-off, {changed[0]} first")
    say("the quiet run gives sign-off's power for every cell but the flops and memories")

    def rate(pin):
        if pin not in activity:
            fail(f"no activity for pin {pin}")
        return activity[pin]

    out = []

    # Clock trees from the pad of clk and from the receive clock mux
    for root in ("u_pad_clk", RX_CLOCK_MUX):
        if root not in masters:
            fail(f"no instance {root} in the netlist")
    parent, sinks, gates = clock_tree("u_pad_clk", masters, outputs, load_pins)
    rx_parent, rx_sinks, rx_gates = clock_tree(RX_CLOCK_MUX, masters, outputs, load_pins)
    if rx_gates:
        fail(f"the receive clock tree holds clock gates ({', '.join(rx_gates)})")
    say(f"clock tree of clk: {len(parent)} buffers, {len(gates)} gates; receive clock tree: {len(rx_parent)} buffers")

    children = collections.defaultdict(list)
    for buffer, driver in parent.items():
        children[driver].append(buffer)
    below_gate = {}
    for gate in gates:
        stack = list(children[gate])
        while stack:
            node = stack.pop()
            below_gate[node] = gate
            stack += children[node]

    def sink_label(driver, inst):
        gate = driver if driver in gates else below_gate.get(driver)
        return gate_kind(gate) if gate else unit_of.get(inst, "other")

    # Count the sinks of each label below every node
    below = {}

    def count_below(node):
        if node not in below:
            found = collections.Counter(sink_label(node, inst) for inst, _ in sinks.get(node, []))
            for child in children.get(node, []):
                found.update(count_below(child))
            below[node] = found
        return below[node]

    sys.setrecursionlimit(20000)
    branches = collections.defaultdict(lambda: {"buffers": 0, "leaf": 0.0, "upper": 0.0, "sinks": collections.Counter()})
    for buffer in parent:
        found = count_below(buffer)
        if not found:
            fail(f"clock buffer {buffer} drives no sink")
        weight = sum(found.values())
        level = "leaf" if sinks.get(buffer) else "upper"
        for label, count in found.items():
            branches[label][level] += power[buffer][4] * count / weight
        branches[found.most_common(1)[0][0]]["buffers"] += 1
        for inst, _ in sinks.get(buffer, []):
            master = masters[inst]
            kind = ("flops" if FLOP.match(master) else "memory clock pins" if MEMORY.match(master)
                    else "gates" if CLOCK_GATE.match(master) else "other")
            branches[sink_label(buffer, inst)]["sinks"][kind] += 1
    gate_cells = sum(power[gate][4] for gate in gates)
    tree_total = sum(entry["leaf"] + entry["upper"] for entry in branches.values())
    rows = []
    for label, entry in sorted(branches.items(), key=lambda item: -(item[1]["leaf"] + item[1]["upper"])):
        rows.append([label, entry["buffers"], ", ".join(f"{n} {k}" for k, n in sorted(entry["sinks"].items())) or "-",
                     mw(entry["leaf"]), mw(entry["upper"]), mw(entry["leaf"] + entry["upper"])])
    rows.append(["clock gate cells", len(gates), "-", "-", "-", mw(gate_cells)])
    rows.append(["total", len(parent) + len(gates), "-", mw(sum(e["leaf"] for e in branches.values())),
                 mw(sum(e["upper"] for e in branches.values())), mw(tree_total + gate_cells)])
    out += ["## Clock tree of clk by branch", "",
            "Each buffer's power is shared among the branches of the sinks below it, by their count. Buffers are "
            "counted in the branch of most of their sinks. A gated branch holds the tree below one kind of gate.", "",
            table(["Branch", "Buffers", "Sinks", "Leaf level (mW)", "Upper levels (mW)", "Total (mW)"], rows), ""]
    say(f"clock tree of clk: {(tree_total + gate_cells) * 1e3:.3f} mW in {len(branches)} branches and the gates")

    # Share of the clock buffers at every clock pin
    leaf_share = collections.defaultdict(float)
    upper_share = collections.defaultdict(float)
    for tree_parent, tree_sinks in ((parent, sinks), (rx_parent, rx_sinks)):
        tree_children = collections.defaultdict(list)
        for buffer, driver in tree_parent.items():
            tree_children[driver].append(buffer)
        weight = {}

        def sinks_below(node):
            if node not in weight:
                weight[node] = len(tree_sinks.get(node, [])) + sum(sinks_below(child) for child in tree_children[node])
            return weight[node]

        def upper_of(node):
            share = 0.0
            while node in tree_parent:
                if not tree_sinks.get(node) and sinks_below(node):
                    share += power[node][4] / sinks_below(node)
                node = tree_parent[node]
            return share

        for buffer in tree_parent:
            pins = tree_sinks.get(buffer, [])
            if not pins:
                continue
            above = upper_of(tree_parent[buffer])
            for inst, _ in pins:
                leaf_share[inst] += power[buffer][4] / len(pins)
                upper_share[inst] += above

    # Register groups
    groups = collections.defaultdict(lambda: {"flops": 0, "total": 0.0, "clock": 0.0, "leaf": 0.0, "upper": 0.0,
                                              "toggles": 0.0, "top": 0.0, "clocked": 0.0, "units": set()})
    registers = collections.defaultdict(lambda: {"flops": [], "group": None})
    group_of = {}
    for name, (master, internal, switching, leakage, total) in power.items():
        if not FLOP.match(master):
            continue
        group = flop_group(name)
        group_of[name] = group
        entry = groups[group]
        entry["flops"] += 1
        entry["total"] += total
        entry["clock"] += quiet[name][4]
        entry["leaf"] += leaf_share[name]
        entry["upper"] += upper_share[name]
        bit = rate(name + ".Q")[0] / CYCLES_PER_S
        entry["toggles"] += bit
        entry["top"] = max(entry["top"], bit)
        entry["clocked"] += rate(name + ".CLK")[0] / 2 / CYCLES_PER_S
        entry["units"].add(re.sub(r"channel \d", "channels", unit_of[name]))
        register = registers[register_of(name)]
        register["flops"].append(name)
        register["group"] = group
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (-item[1]["total"])):
        rows.append([group, ", ".join(sorted(entry["units"])), entry["flops"], mw(entry["total"]), mw(entry["clock"]),
                     mw(entry["total"] - entry["clock"]), mw(entry["leaf"]),
                     f"{entry['clocked'] / entry['flops']:.3f}", f"{entry['toggles'] / entry['flops']:.4f}",
                     f"{entry['top']:.4f}"])
    flops_total = sum(entry["total"] for entry in groups.values())
    clock_total = sum(entry["clock"] for entry in groups.values())
    rows.append(["total", "-", sum(entry["flops"] for entry in groups.values()), mw(flops_total), mw(clock_total),
                 mw(flops_total - clock_total), mw(sum(entry["leaf"] for entry in groups.values())), "-", "-", "-"])
    out += ["## Register groups", "",
            "Clock pin is the flops' power with D, SCD and Q quiet, data the rest. Leaf is their share of the clock "
            "buffers that drive them. Clocked is the clock edges a cycle at the flop, toggles the Q toggles a cycle "
            "of one flop (the fraction of cycles in which it changes), and top that of the busiest flop.", "",
            table(["Group", "Unit", "Flops", "Total (mW)", "Clock pin (mW)", "Data (mW)", "Leaf (mW)", "Clocked",
                   "Toggles", "Top"], rows), ""]
    say(f"registers: {len(group_of)} flops in {len(groups)} groups, {flops_total * 1e3:.3f} mW, "
        f"{clock_total * 1e3:.3f} mW at the clock pins")

    # Hold buffers and their endpoints
    holds = [name for name in power if HOLD.match(name) or DELAY.match(power[name][0])]
    hold_set = set(holds)

    def endpoint(start):
        stack = [start]
        seen = {start}
        while stack:
            node = stack.pop()
            for net in outputs[node]:
                for inst, pin in load_pins.get(net, []):
                    if inst in seen:
                        continue
                    seen.add(inst)
                    if inst in hold_set:
                        stack.append(inst)
                    else:
                        return inst, pin
        fail(f"hold buffer {start} reaches no endpoint")

    hold_rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in holds:
        inst, pin = endpoint(name)
        master = masters[inst]
        if MEMORY.match(master):
            into = f"{power_units.MEMORIES[master]}, {pin.split('[')[0]}"
        elif FLOP.match(master):
            into = f"{unit_of[inst]}, flop {'scan input' if pin == 'SCD' else pin}"
        elif master.startswith("sg13g2_IOPad"):
            into = "output pad " + re.sub(r"_\d+$", "", inst[len("u_pad_"):])
        else:
            into = f"{unit_of.get(inst, 'pads')}, logic"
        entry = hold_rows[into]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += rate(name + ".X")[0] / CYCLES_PER_S
    hold_total = sum(entry[1] for entry in hold_rows.values())
    rows = []
    small = [0, 0.0, 0]
    for into, (count, total, toggles) in sorted(hold_rows.items(), key=lambda item: -item[1][1]):
        if total < 1e-6:
            small[0] += count
            small[1] += total
            small[2] += 1
            continue
        rows.append([into, count, mw(total), f"{toggles / count:.3f}"])
    rows.append([f"{small[2]} other endpoints, under 1 uW each", small[0], mw(small[1]), "-"])
    rows.append(["total", len(holds), mw(hold_total), "-"])
    masters_count = collections.Counter(power[name][0] for name in holds)
    out += ["## Hold buffers by endpoint", "",
            "Cells: " + ", ".join(f"{count} {master}" for master, count in masters_count.most_common()) + ". "
            "Each is counted at the first cell after its chain of hold buffers.", "",
            table(["Into", "Cells", "Total (mW)", "Toggles a cycle"], rows), ""]
    say(f"hold buffers: {len(holds)} cells, {hold_total * 1e3:.3f} mW")

    # Memories, accessed and idle
    rows = []
    memory_access = {}
    for name, (master, internal, switching, leakage, total) in sorted(power.items()):
        if not MEMORY.match(master):
            continue
        idle = quiet[name][4]
        ports = []
        enables = 0.0
        for port in ("A", "B"):
            if name + f".{port}_MEN" not in activity:
                continue
            men, wen, ren = (rate(f"{name}.{port}_{pin}") for pin in ("MEN", "WEN", "REN"))
            enables += men[1]
            ports.append(f"{port}: {men[1]:.4f}, {men[0] / CYCLES_PER_S:.4f}, WEN {wen[1]:.2f}, REN {ren[1]:.2f}")
        access = total - idle
        memory_access[name] = (master, total, idle, access, enables)
        energy = access / (enables * CYCLES_PER_S) * 1e12 if enables else 0.0
        rows.append([name.replace("u_core.", ""), mw(total), mw(idle), mw(access), "; ".join(ports),
                     f"{enables:.4f}", f"{energy:.1f}"])
    out += ["## Memories", "",
            "Idle is the macro's power with every input but the clocks quiet and MEN low, accesses the rest. The "
            "enables give each port's MEN duty and toggles a cycle and the duty of WEN and REN. Accesses a cycle is "
            "the sum of the MEN duties, an estimate from duty that takes every cycle with MEN high as one access.", "",
            table(["Macro", "Total (mW)", "Idle (mW)", "Accesses (mW)", "MEN duty, toggles; WEN, REN",
                   "Accesses a cycle", "pJ an access"], rows), ""]

    # Ramp table reads needed: frames in which a channel's envelope index changes
    index_bits = collections.defaultdict(list)
    for name in power:
        match = re.match(r"u_core\.u_combiner\.index_q\[(\d)\]\[\d\]", name)
        if match:
            index_bits[match.group(1)].append(rate(name + ".Q")[0] / CYCLES_PER_S * RAMP_FRAME_CYCLES)
    if len(index_bits) != 4:
        fail("the combiner's envelope index registers were not found")
    ramp_low = sum(max(bits) for bits in index_bits.values()) / 4
    ramp_high = sum(min(1.0, sum(bits)) for bits in index_bits.values()) / 4

    # Nets: wire length, wire capacitance and the power of the wire
    say(f"reading the nets of {args.def_file}")
    nets = read_def_nets(need(args.def_file), directions, masters)
    spef = os.path.join(run, "parasitics", "typ_1p20V_25C.spef")
    caps = read_spef_caps(need(spef))
    say(f"{len(nets)} routed nets, {len(caps)} extracted nets")
    length_total = sum(length for length, _ in nets.values())
    if abs(length_total - figures["wire_length_um"]) > 0.01 * figures["wire_length_um"]:
        fail(f"the DEF's nets add up to {length_total:.0f} um, sign-off gives {figures['wire_length_um']:.0f} um")
    cap_total = sum(caps.values())
    if abs(cap_total - figures["wire_capacitance_typ_1p20V_25C_pf"]) > 0.01 * cap_total:
        fail(f"the SPEF's nets add up to {cap_total:.1f} pF, sign-off gives "
             f"{figures['wire_capacitance_typ_1p20V_25C_pf']:.1f} pF")

    clock_cells = [name for name in masters if power_units.CLOCK_TREE.match(name)]
    clock_cells += list(gates) + ["u_pad_clk", "u_pad_rx_clk", RX_CLOCK_MUX]
    clock_nets = {net for cell in clock_cells for net in outputs[cell]}
    net_rows = []
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    buckets = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    limits = [(50, "under 50 um"), (200, "50 to 200 um"), (500, "200 to 500 um"), (1000, "500 to 1000 um"),
              (float("inf"), "over 1000 um")]
    signal_length = signal_wire = clock_length = clock_wire = 0.0
    for net, (length, driver) in nets.items():
        if driver is None:
            continue
        inst, pin = driver
        toggles = activity.get(inst if pin is None else f"{inst}.{pin}", (0.0, 0.0))[0]
        wire = 0.5 * caps.get(net, 0.0) * 1e-12 * VDD ** 2 * toggles
        if net in clock_nets:
            clock_length += length
            clock_wire += wire
            continue
        unit = unit_of.get(inst, "ports")
        if unit == "pads":
            continue
        by_unit[unit][0] += length
        by_unit[unit][1] += wire
        signal_length += length
        signal_wire += wire
        switching = power[inst][2] if inst in power and len(outputs[inst]) == 1 else wire
        net_rows.append((length, net, unit, wire, switching, toggles))
        for limit, label in limits:
            if length < limit:
                bucket = buckets[label]
                bucket[0] += 1
                bucket[1] += length
                bucket[2] += wire
                bucket[3] += switching
                break
    per_um = signal_wire / signal_length

    logic = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        unit = unit_of[name]
        if (FLOP.match(master) or MEMORY.match(master) or CLOCK_GATE.match(master) or name in hold_set
                or unit in ("pads", "rest") or power_units.CLOCK_TREE.match(name)):
            continue
        entry = logic[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
    rows = []
    for unit, (count, internal, switching, total) in sorted(logic.items(), key=lambda item: -item[1][3]):
        length, wire = by_unit.get(unit, (0.0, 0.0))
        rows.append([unit, count, mw(internal), mw(switching), mw(total), f"{length / 1e3:.1f}", mw(wire)])
    out += ["## Combinational logic and its wire by unit", "",
            "Logic is every cell of the unit but flops, memories, clock cells and hold buffers. Wire is the routed "
            "length of the signal nets that the unit's cells drive (flops included), and wire power the part of "
            "their switching power that charges the extracted wire capacitance, 0.5 C V^2 at the net's toggle rate.",
            "", table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Wire (mm)",
                       "Wire power (mW)"], rows), ""]
    rows = [[label, buckets[label][0], f"{buckets[label][1] / 1e3:.1f}", mw(buckets[label][2]),
             mw(buckets[label][3])] for _, label in limits if label in buckets]
    out += ["## Signal nets by length", "",
            table(["Length", "Nets", "Wire (mm)", "Wire power (mW)", "Driver switching (mW)"], rows), "",
            f"Signal wire: {signal_length / 1e6:.3f} m, {signal_wire * 1e3:.3f} mW in the wire, "
            f"{per_um * 1e9:.3f} nW/um. Clock nets: {clock_length / 1e6:.3f} m, {clock_wire * 1e3:.3f} mW "
            "in the wire.", ""]
    rows = [[net, unit, f"{length:.0f}", f"{toggles / CYCLES_PER_S:.3f}", mw(wire), mw(switching)]
            for length, net, unit, wire, switching, toggles in sorted(net_rows, reverse=True)[:10]]
    out += ["## Longest signal nets", "",
            table(["Net", "Driver's unit", "Length (um)", "Toggles a cycle", "Wire power (mW)",
                   "Driver switching (mW)"], rows), ""]
    rows = [[net, unit, f"{length:.0f}", f"{toggles / CYCLES_PER_S:.3f}", mw(wire), mw(switching)]
            for wire, net, unit, length, switching, toggles in
            sorted(((wire, net, unit, length, switching, toggles)
                    for length, net, unit, wire, switching, toggles in net_rows if length >= 500), reverse=True)[:10]]
    out += ["## Nets over 500 um with the most wire power", "",
            table(["Net", "Driver's unit", "Length (um)", "Toggles a cycle", "Wire power (mW)",
                   "Driver switching (mW)"], rows), ""]
    say(f"signal wire {signal_length / 1e6:.3f} m, {signal_wire * 1e3:.3f} mW, {per_um * 1e9:.3f} nW/um")

    eco_cells = [name for name in power if ECO_CELL.match(name)]
    eco_length = sum(nets[net][0] for name in eco_cells for net in outputs.get(name, []) if net in nets)
    eco_power = sum(power[name][4] for name in eco_cells)

    # Partition of the core into groups
    partition = collections.defaultdict(float)
    branch_of = {buffer: count_below(buffer) for buffer in parent}
    for name, (master, internal, switching, leakage, total) in power.items():
        unit = unit_of[name]
        if unit == "pads":
            continue
        if FLOP.match(master):
            partition[f"flops: {group_of[name]}"] += total
        elif MEMORY.match(master):
            partition[f"memory: {power_units.MEMORIES[master]}"] += total
        elif name in parent:
            found = branch_of[name]
            for label, count in found.items():
                partition[f"clock tree of clk: {label}"] += total * count / sum(found.values())
        elif CLOCK_GATE.match(master):
            partition["clock gate cells"] += total
        elif power_units.CLOCK_TREE.match(name):
            partition["clock trees of rx_clk and jtag_tck"] += total
        elif name in hold_set:
            partition["hold buffers"] += total
        else:
            partition[f"logic: {unit}"] += total
    if abs(sum(partition.values()) - core) > 1e-9:
        fail("the groups do not add up to the core")
    rows = [[key, mw(value), f"{100 * value / core:.1f}%"]
            for key, value in sorted(partition.items(), key=lambda item: -item[1])[:10]]
    out += ["## Ten largest groups", "",
            "The groups partition the core: flops by register group, clock buffers by branch, memories by kind, "
            "the other cells by unit.", "",
            table(["Group", "Total (mW)", "Share of the core"], rows), ""]

    # Expected savings of the new gates, one for each register
    gate_cost = gate_cells / len(gates)
    rows = []
    summary = collections.OrderedDict()
    for change, pattern in GATED_CHANGES:
        chosen = collections.defaultdict(list)
        for key, register in registers.items():
            if not re.search(pattern, register["group"]):
                continue
            if change == "remaining channel flops":
                flops = [name for name in register["flops"] if rate(name + ".CLK")[0] / 2 / CYCLES_PER_S > 0.99]
            else:
                flops = register["flops"]
            if flops:
                chosen[gate_key(key)] += flops
        pins = trees = more = cost = 0.0
        count = gated = 0
        for key, flops in chosen.items():
            bits = [rate(name + ".Q")[0] / CYCLES_PER_S for name in flops]
            enable = 0.0 if change.startswith("BIST") else min(1.0, sum(bits))
            clock_part = sum(quiet[name][4] for name in flops) * (1 - enable)
            tree_part = sum(leaf_share[name] for name in flops) * (1 - enable)
            if clock_part + tree_part <= gate_cost:
                continue
            pins += clock_part
            trees += tree_part
            more += sum(upper_share[name] for name in flops) * (1 - enable)
            cost += gate_cost
            count += len(flops)
            gated += 1
        summary[change] = (count, gated, pins, trees, more, cost)
        rows.append([change, count, gated, mw(pins), mw(trees), mw(more), mw(cost), mw(pins + trees - cost)])
    out += ["## Expected savings of the new gates", "",
            f"Every register that would save more than a gate costs is gated on its own ({gate_cost * 1e6:.2f} uW "
            f"a gate, the mean of the chip's {len(gates)} gates). Its enable is taken as the sum of its flops' Q "
            "toggle rates, at most 1, which is the most often the register can change, and the BIST logic as never "
            "enabled at the workload. The clock tree saving is the leaf buffers' share of the gated flops, and the "
            "upper levels' share is what the tree above can give at most once it is rebuilt.", "",
            table(["Change", "Flops", "Gates", "Clock pins (mW)", "Leaf buffers (mW)", "Upper levels, at most (mW)",
                   "Gate cells (mW)", "Saving (mW)"], rows), ""]

    rows = []
    for name, (master, total, idle, access, enables) in sorted(memory_access.items()):
        cut = 0.0
        if power_units.MEMORIES[master].startswith("ramp"):
            cut = access * (1 - ramp_high)
        rows.append([name.replace("u_core.", ""), mw(idle), mw(access), mw(cut), mw(idle + cut)])
    out += ["## Expected savings of the memories", "",
            "Idle is taken as removable in full, by holding WEN, REN and the BIST WEN low whenever MEN is low, since "
            "the macros' clock pins draw power in those states alone. The ramp table is read for each channel once "
            f"an envelope frame of {RAMP_FRAME_CYCLES} cycles, and the channel's index changes in "
            f"{100 * ramp_low:.0f}% to {100 * ramp_high:.0f}% of the frames, so reads only on a change save the "
            "accesses at the upper bound.", "",
            table(["Macro", "Idle (mW)", "Accesses (mW)", "Accesses cut (mW)", "Saving (mW)"], rows), ""]

    fresh = 1 / (WIRE_GROWTH_1_1 * WIRE_GROWTH_1_3)
    wire_saving = per_um * signal_length * (1 - fresh)
    out += ["## Expected savings of the layout", "",
            f"Hold buffers: {len(holds)} cells, {mw(hold_total)} mW. Wire of releases 1.1 and 1.3: "
            f"{signal_length * (1 - fresh) / 1e3:.0f} mm of the signal wire at {per_um * 1e9:.3f} nW/um, "
            f"{mw(wire_saving)} mW. ECO cells: {len(eco_cells)}, {mw(eco_power)} mW, driving "
            f"{eco_length / 1e3:.1f} mm of wire.", ""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(out))
    print("\n".join(out))
    say(f"PASS, core {core * 1e3:.3f} mW in {len(partition)} groups; tables in {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of each unit of the chip from sign-off's power of every instance"""

import argparse
import collections
import json
import re
import sys

UNITS = [
    "channel 0", "channel 1", "channel 2", "channel 3", "combiner", "canceller",
    "receive interface", "discipline loop", "registers and SPI", "TAP and BIST",
    "code memories (1P 1024x32)", "message memories (1P 256x32)", "ramp memory (1P 256x16)",
    "delay memory (2P 256x32)",
]

MEMORIES = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": "code memories (1P 1024x32)",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "message memories (1P 256x32)",
    "RM_IHPSG13_1P_256x16_c2_bm_bist": "ramp memory (1P 256x16)",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "delay memory (2P 256x32)",
}

# Units by hierarchy, first match wins
# The memory collars are BIST logic, although they sit in the channels.
NAMED = [
    (r"u_core\.u_channel_\d\..*\.u_collar\.", "TAP and BIST"),
    (r"u_core\.u_channel_(\d)\.", "channel {0}"),
    (r"u_core\.u_combiner\.", "combiner"),
    (r"u_core\.u_canceller\.", "canceller"),
    (r"u_core\.u_rx_if\.", "receive interface"),
    (r"u_core\.u_discipline\.", "discipline loop"),
    (r"u_core\.u_(regs|spi)\.", "registers and SPI"),
    (r"u_core\.u_(tap|bist)\.", "TAP and BIST"),
    (r"(u_pad_|IO_BOND_|IO_FILL_|IO_CORNER_)", "pads"),
    (r"u_core\.u_clocks\.", "rest"),
    (r"(u_core\.u_scan_out_\d+$|scan_buffer_|scan_lockup_)", "rest"),
    (r"(FILLER_|ANTENNA_)", "rest"),
    # Spare cells and their ties, from release 1.5 on
    (r"spare_g\d+_", "spares"),
]

# Cells of the clock trees, and cells of synthesis and repair that carry no
# hierarchy, which take the unit of the logic they drive
CLOCK_TREE = re.compile(r"clkbuf_")
UNNAMED = re.compile(r"(_\d+_(_eco\d+|_\d+|_new)?|rebuffer\d+|hold\d+|fanout\d+|remap\d+|eco\d+|load_slew\d+|max_cap\d+)$")

# Units that give no vote to the cells that drive them
SILENT = {"pads", "rest"}

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_units: FAIL, {message}")


def read_instances(path):
    instances = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            fail(f"{path} does not begin with the header {' '.join(FIELDS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(FIELDS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"line {number} of {path} cannot be read: {line.strip()!r}")
            instances.append((fields[0], fields[1], *values))
    if not instances:
        fail(f"no instance in {path}")
    return instances


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        names = []
        for part in split_top(expression[1:-1]):
            names += net_names(part)
        return names
    if not expression or re.match(r"\d+'[bhd]", expression):
        return []
    return [expression.rstrip()]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def read_netlist(path, directions):
    """Drivers and loads of every net, by instance"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    # Escaped names end at white space, so they are read as plain names.
    text = re.sub(r"\\(\S+)\s", r"\1 ", text)
    masters = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            if words and words[0] == "assign":
                fail(f"{path} has an assign statement, which this script does not follow: {statement.strip()}")
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"statement of {path} cannot be read: {statement.strip()[:120]!r}")
        master, name, body = match.groups()
        masters[name] = master
        for pin, expression in pin_pattern.findall(body):
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {master} ({name}) in the LEF files")
            for net in net_names(expression):
                if direction == "OUTPUT":
                    drivers[net].append(name)
                    outputs[name].append(net)
                elif direction == "INPUT":
                    loads[net].append(name)
                    inputs[name].append((pin, net))
    return masters, drivers, loads, inputs, outputs


def named_unit(name, master, memories=True):
    if memories and master in MEMORIES:
        return MEMORIES[master]
    for pattern, unit in NAMED:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def clock_roots(name, masters, drivers, inputs, seen=None):
    """Ports at the root of the tree that a clock cell belongs to"""
    seen = seen if seen is not None else set()
    if name in seen:
        return set()
    seen.add(name)
    master = masters[name]
    if master.startswith("sg13g2_IOPad"):
        return {name[len("u_pad_"):]}
    # The receive domain's clock mux is followed through its functional input
    # alone, since boards tie test_mode low.
    if re.match(r"sg13g2_(buf|inv|mux2|s?lgcp)_", master):
        follow = {"A", "A0", "CLK"}
    else:
        return set()
    roots = set()
    for pin, net in inputs[name]:
        if pin in follow:
            for driver in drivers.get(net, []):
                roots |= clock_roots(driver, masters, drivers, inputs, seen)
    return roots


def vote(names, unit_of, silent):
    counts = collections.Counter(unit_of[name] for name in names
                                 if unit_of.get(name) and unit_of[name] not in silent)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def search(start, unit_of, step, silent=SILENT):
    """Unit of the nearest cells with one, breadth first"""
    seen = {start}
    level = [start]
    while level:
        following = []
        for name in level:
            for other in step(name):
                if other not in seen:
                    seen.add(other)
                    following.append(other)
        unit = vote(following, unit_of, silent)
        if unit:
            return unit
        level = [name for name in following if not unit_of.get(name)]
    return None


def assign_units(instances, masters, drivers, loads, inputs, outputs, netlist):
    """Unit of every instance, by name or by the cells around it"""
    # Name each instance's unit, or leave it to its connections
    unit_of = {}
    later = []
    clock_cells = []
    for name, master, *_ in instances:
        if masters.get(name, master) != master:
            fail(f"instance {name} is {master} in the power file and {masters[name]} in the netlist")
        unit = named_unit(name, master)
        if unit:
            unit_of[name] = unit
            continue
        if not CLOCK_TREE.match(name) and not UNNAMED.match(name):
            fail(f"instance {name} ({master}) matches no group")

        # Physical cells are left out of the netlist, but these need it
        if name not in masters:
            fail(f"instance {name} ({master}) is not in {netlist}")
        if CLOCK_TREE.match(name):
            clock_cells.append(name)
        else:
            later.append(name)

    # Give each clock buffer the tree of the clock it serves
    for name in clock_cells:
        roots = clock_roots(name, masters, drivers, inputs)
        if not roots:
            fail(f"clock cell {name} leads back to no clock port")
        unit_of[name] = "clock tree of " + " and ".join(sorted(roots))
    print(f"power_units: {len(clock_cells)} clock tree cells given their clock", flush=True)

    # Give every cell of synthesis and repair the unit of the cells it drives,
    # or failing that of the cells that drive it
    def forward(name):
        return [load for net in outputs[name] for load in loads.get(net, [])]

    def backward(name):
        return [driver for pin, net in inputs[name] for driver in drivers.get(net, [])]

    # Logic that drives a memory counts to the unit that owns the memory.
    voice = dict(unit_of)
    for name, master, *_ in instances:
        if master in MEMORIES:
            voice[name] = named_unit(name, master, memories=False)
            if voice[name] is None:
                fail(f"memory {name} lies in no unit")

    # A cell between the pads and the scan ends alone reaches only pads and
    # the rest, which it then joins.
    found = {}
    ways = collections.Counter()
    for name in later:
        for way, step, silent in (("loads", forward, SILENT), ("drivers", backward, SILENT),
                                  ("pads and rest", forward, set()), ("pads and rest", backward, set())):
            unit = search(name, voice, step, silent)
            if unit:
                ways[way] += 1
                break
        else:
            fail(f"instance {name} ({masters[name]}) reaches no cell of a group")
        found[name] = unit
    unit_of.update(found)
    print(f"power_units: {len(later)} cells without hierarchy given a unit, by their "
          + ", ".join(f"{way} {count}" for way, count in ways.items()), flush=True)
    return unit_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's instances.tsv of a power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--report", help="sign-off's report.json of the same run, for its group figures")
    parser.add_argument("--output", required=True, help="table in Markdown")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    print(f"power_units: {len(instances)} instances read from {args.instances}")
    masters, drivers, loads, inputs, outputs = read_netlist(args.netlist, read_directions(args.lef))
    print(f"power_units: {len(masters)} instances read from {args.netlist}", flush=True)

    unit_of = assign_units(instances, masters, drivers, loads, inputs, outputs, args.netlist)

    # Sum by unit
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, master, internal, switching, leakage, total in instances:
        entry = sums[unit_of[name]]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    grand = sum(entry[4] for entry in sums.values())
    clocks = sorted(unit for unit in sums if unit.startswith("clock tree of "))
    order = [unit for unit in UNITS if unit in sums] + clocks + ["pads", "rest"]
    if "spares" in sums:
        order.insert(order.index("pads"), "spares")
    missing = [unit for unit in UNITS + ["pads", "rest"] if unit not in sums]
    if missing:
        fail(f"no instance in {', '.join(missing)}")

    lines = ["| Unit | Cells | Internal (mW) | Switching (mW) | Leakage (uW) | Total (mW) | Share |",
             "|---|---:|---:|---:|---:|---:|---:|"]
    for unit in order:
        cells, internal, switching, leakage, total = sums[unit]
        lines.append(f"| {unit} | {cells:,} | {internal * 1e3:.3f} | {switching * 1e3:.3f} | "
                     f"{leakage * 1e6:.2f} | {total * 1e3:.3f} | {100 * total / grand:.1f}% |")
    cells = sum(entry[0] for entry in sums.values())
    lines.append(f"| total | {cells:,} | {sum(e[1] for e in sums.values()) * 1e3:.3f} | "
                 f"{sum(e[2] for e in sums.values()) * 1e3:.3f} | {sum(e[3] for e in sums.values()) * 1e6:.2f} | "
                 f"{grand * 1e3:.3f} | 100.0% |")

    # Hold the sum to sign-off's total
    if args.report:
        figures = json.load(open(args.report))["figures"]
        if abs(figures["power_mw"] - grand * 1e3) > 0.01:
            fail(f"the units add up to {grand * 1e3:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
        lines += ["", "| Group (sign-off) | Power (mW) |", "|---|---:|"]
        for key in ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                    "sequential_power", "combinational_power", "macro_power", "pad_power"):
            if f"{key}_mw" not in figures:
                fail(f"{args.report} has no figure {key}_mw")
            label = "total" if key == "power" else key[:-len("_power")]
            lines.append(f"| {label} | {figures[key + '_mw']:.3f} |")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_units: PASS, {len(instances)} instances in {len(order)} units, {grand * 1e3:.3f} mW; "
          f"table in {args.output}")


if __name__ == "__main__":
    main()

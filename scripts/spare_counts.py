#!/usr/bin/env python3
# Logic of the review fixes by function

import argparse
import collections
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

FUNCTIONS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "xnor2",
             "mux2", "aoi21", "oai21", "flop", "gate"]

# Kit cells without a spare of their own, as spare functions
EQUIVALENTS = {
    "nand2b": {"nand2": 1, "inv": 1},
    "nor2b": {"nor2": 1, "inv": 1},
    "nand3": {"and2": 1, "nand2": 1},
    "nand3b": {"and2": 1, "nand2": 1, "inv": 1},
    "nand4": {"nand2": 2, "or2": 1},
    "nor3": {"or2": 1, "nor2": 1},
    "nor4": {"nor2": 2, "and2": 1},
    "and3": {"and2": 2},
    "and4": {"and2": 3},
    "or3": {"or2": 2},
    "or4": {"or2": 3},
    "a21o": {"aoi21": 1, "inv": 1},
    "a22oi": {"and2": 1, "aoi21": 1},
    "a221oi": {"and2": 2, "nor2": 1, "or2": 1},
    "o21a": {"oai21": 1, "inv": 1},
}

# Each release's change: the synthesized netlist that its ECO started from and
# the one that it placed
RELEASES = [
    ("1.1", "base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base/1_2_yosys.v",
     "base_1.1/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/1_2_yosys.v"),
    ("1.2", "base_1.1/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/1_2_yosys.v",
     "base_1.2/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/1_2_yosys.v"),
    ("1.3", "base_1.2/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/1_2_yosys.v",
     "flow/results/ihp-sg13g2/plb_chip/eco/1_2_kept.v"),
]

# Final netlists of the base layout and of each ECO's layout
LAYOUTS = {
    "1.1": ("base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base/6_final.v",
            "base_1.1/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/6_final.v"),
    "1.2": ("base_1.1/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/6_final.v",
            "base_1.2/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/6_final.v"),
    "1.3": ("base_1.2/tree/build/flow/results/ihp-sg13g2/plb_chip/eco/6_final.v",
            "flow/results/ihp-sg13g2/plb_chip/eco/6_final.v"),
}

# Cells that the layout tool's repair and clock tree name
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|hold|split|wire|clkbuf|clkload|clknet|input|output)")

# Fix of each changed unit, by the first register that a cell feeds
# Two fixes that share a unit are split by the registers that the second one's
# RTL change drives (G4: the receive valid bits and the update strobe, H3: the
# REF_CH change strobe).
FIX_RULES = {
    "1.1": [
        (r"u_core\.u_channel_\d\.u_(fetch|code)\.", "F1"),
        (r"u_core\.u_channel_\d\.(u_(code_nco|encoder|interleaver|pulse|gold)\.|started_q)", "F2"),
        (r"u_core\.u_discipline\.", "F3"),
        (r"u_core\.u_spi\.|u_pad_spi_miso", "F4"),
    ],
    "1.2": [
        (r"u_core\.u_canceller\.(receive_valid_q|update_q)", "G4"),
        (r"u_core\.u_canceller\.", "G1"),
        (r"u_core\.u_discipline\.", "G2"),
    ],
    "1.3": [
        (r"u_core\.u_channel_\d\.u_encoder\.", "H1"),
        (r"u_core\.u_channel_\d\.u_code_nco\.", "H2"),
        (r"u_core\.u_regs\.ref_ch_change_q", "H3"),
        (r"u_core\.u_regs\.", "H2"),
        (r"u_core\.u_discipline\.", "H3"),
    ],
}

LIBERTY = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
WIDTH = 1024
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def base_type(master):
    match = re.match(r"sg13g2_(\w+?)(_\d+)?$", master)
    return match.group(1) if match else master


# Release 1.3's layout lies in its own tree in a later checkout's build
def locate(builds, path):
    for candidate in (path, os.path.join("base_1.3", "tree", "build", path)):
        if os.path.exists(os.path.join(builds, candidate)):
            return os.path.join(builds, candidate)
    raise SystemExit(f"spare_counts: FAIL, {path} not found in {builds}; run make base-layout-1.3")


def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[match.group(2).lstrip("\\").rstrip()] = (match.group(1), pins)
    return cells


def register_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, functions):
        self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT", "p2c")):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.values = {}
        self.unit_memo = {}
        self.fanout_memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if not master.startswith("sg13g2_") or "IOPad" in master:
            return "fixed"
        function = base_type(master)
        if function in ("dfrbpq", "sdfrbpq", "slgcp", "dlhq", "dllrq"):
            return "register"
        if function in ("tiehi", "tielo"):
            return "tie"
        if function in ("fill", "decap", "antennanp", "filler"):
            return "physical"
        if function in ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"):
            return "buffer"
        return "logic"

    def is_logic(self, name):
        return self.kind(name) in ("logic", "buffer")

    # Random value of a source, the same in every netlist
    # A quarter of the patterns is mostly 0 and another mostly 1, so that
    # compares with small register values (a width of 0 or 1) are seen too.
    def source(self, key):
        quarter = WIDTH // 4
        words = []
        for index in range(16):
            digest = b"".join(hashlib.sha256(f"{key}:{index}:{part}".encode()).digest() for part in range(quarter // 256))
            words.append(int.from_bytes(digest, "little"))
        low = words[4] & words[5] & words[6] & words[7] & words[8]
        high = words[9] | words[10] | words[11] | words[12] | words[13]

        # Keep a few patterns with every source at 0 or at 1, for equality compares
        low &= ~0xff
        high |= 0xff
        return words[0] | (words[1] << quarter) | (low << 2 * quarter) | (high << 3 * quarter)

    # Simulated value of a net, sources held to random words
    def value(self, net):
        if net in self.values:
            return self.values[net]
        mask = (1 << WIDTH) - 1
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        source = self.driver.get(net)
        if source is None:
            result = self.source("net:" + net)
        else:
            name, pin = source
            master, pins = self.cells[name]
            if self.kind(name) == "tie":
                result = mask if base_type(master) == "tiehi" else 0
            elif not self.is_logic(name):
                result = self.source(register_name(name) + "/" + pin)
            else:
                self.values[net] = 0
                expression = self.functions[master][pin]
                inputs = {p: self.value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
                result = eval(expression, {}, inputs) & mask
        self.values[net] = result
        return result

    def signature(self, name):
        master, pins = self.cells[name]
        net = next(n for p, n in pins.items() if p in OUTPUT_PINS)
        word = self.value(net)
        mask = (1 << WIDTH) - 1
        return min(word, word ^ mask)

    # Fan-out structure, through buffers, down to the registers fed
    def fanout(self, name):
        if name in self.fanout_memo:
            return self.fanout_memo[name]
        self.fanout_memo[name] = "loop"
        master, pins = self.cells[name]
        loads = []
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for sink, sink_pin in self.sinks.get(net, []):
                if self.kind(sink) == "buffer":
                    loads.append(self.fanout(sink))
                elif self.is_logic(sink):
                    loads.append(sink_pin + "@" + self.fanout(sink))
                else:
                    loads.append(register_name(sink) + "/" + sink_pin)
        text = "|".join(sorted(loads))
        if self.kind(name) != "buffer":
            text = hashlib.sha1((base_type(master) + "[" + text + "]").encode()).hexdigest()
        self.fanout_memo[name] = text
        return text

    # First register or macro fed, breadth first
    def unit(self, name):
        if not self.is_logic(name):
            return register_name(name)
        if name in self.unit_memo:
            return self.unit_memo[name]
        seen = {name}
        queue = collections.deque([name])
        found = "(top)"
        while queue and found == "(top)":
            cell = queue.popleft()
            for pin, net in self.cells[cell][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for sink, _ in self.sinks.get(net, []):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if self.is_logic(sink):
                        queue.append(sink)
                    elif self.kind(sink) != "tie":
                        found = register_name(sink)
                        break
        self.unit_memo[name] = found
        return found


# Simulated value at every register, macro and pad input, by name
def endpoints(netlist):
    values = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_logic(name) or netlist.kind(name) == "tie":
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT", "p2c", "pad")):
                values[register_name(name) + "/" + pin] = netlist.value(net)
    return values


# Logic of new that feeds an input of changed function and that old lacks
# A cell whose function or fan-out old already has is kept, as the ECO keeps
# it: a changed carry-in alters every later sum bit but no later cell.
def changed_logic(old, new):
    known = {old.signature(n) for n in old.cells if old.kind(n) == "logic"}
    known_fanout = {old.fanout(n) for n in old.cells if old.kind(n) == "logic"}
    before = endpoints(old)
    after = endpoints(new)
    changed = {key for key, word in after.items() if before.get(key) != word}

    # Walk back from each changed input
    cone = set()
    stack = []
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if register_name(name) + "/" + pin in changed:
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None or not new.is_logic(source[0]):
            continue
        cone.add(source[0])
        stack.extend(n for p, n in new.cells[source[0]][1].items() if p not in OUTPUT_PINS)
    result = [n for n in cone if new.kind(n) == "logic" and new.signature(n) not in known
              and new.fanout(n) not in known_fanout]
    return sorted(result), len(changed)


# Cells that the ECO added to the layout, buffering, repair, ties and the clock tree aside
def placed_logic(old, new):
    old_registers = {register_name(n) for n in old.cells if old.kind(n) == "register"}
    added = []
    for name in new.cells:
        if name in old.cells or REPAIR.match(name):
            continue
        if new.kind(name) == "logic" or (new.kind(name) == "register" and register_name(name) not in old_registers):
            added.append(name)
    return sorted(added)


def print_table(title, per_fix, per_instance, columns):
    fixes = sorted(per_fix, key=lambda f: (f == "none", f))
    print(title)
    print()
    print(f"{'fix':8s}" + "".join(f"{c:>7s}" for c in columns) + f"{'total':>7s}")
    for fix in fixes:
        row = per_fix[fix]
        print(f"{fix:8s}" + "".join(f"{row[c]:7d}" for c in columns) + f"{sum(row.values()):7d}")
    print()
    print(f"{'fix':5s}{'unit':26s}" + "".join(f"{c:>7s}" for c in columns) + f"{'total':>7s}")
    for (fix, unit) in sorted(per_instance, key=lambda k: (k[0] == "none", k)):
        row = per_instance[(fix, unit)]
        print(f"{fix:5s}{unit:26s}" + "".join(f"{row[c]:7d}" for c in columns) + f"{sum(row.values()):7d}")
    print()
    print("Largest single fix in one unit instance, per function")
    for column in columns:
        best = max(((row[column], key) for key, row in per_instance.items() if key[0] != "none"), default=(0, None))
        if best[0] > 0:
            print(f"  {column:8s}{best[0]:5d}  {best[1][0]} in {best[1][1]}")
    print()


def registers(netlist, function):
    return {register_name(n) for n, (m, _) in netlist.cells.items() if base_type(m) == function}


def as_functions(master):
    function = base_type(master)
    if function in ("dfrbpq", "sdfrbpq"):
        return {"flop": 1}
    if function == "slgcp":
        return {"gate": 1}
    if function == "a21oi":
        return {"aoi21": 1}
    if function == "o21ai":
        return {"oai21": 1}
    if function in FUNCTIONS:
        return {function: 1}
    return EQUIVALENTS.get(function, {function: 1})


def fix_of(release, register):
    for pattern, fix in FIX_RULES[release]:
        if re.match(pattern, register):
            return fix
    return "none"


def instance_of(register):
    match = re.match(r"(u_core\.u_[a-z_]+?(_\d)?)\.", register)
    return match.group(1) if match else register


def count(table, release, register, master):
    fix = fix_of(release, register)
    for spare, number in as_functions(master).items():
        table["fix"][fix][spare] += number
        table["instance"][(fix, instance_of(register))][spare] += number
    table["kit"][fix][base_type(master)] += 1


def new_table():
    return {"fix": collections.defaultdict(collections.Counter),
            "instance": collections.defaultdict(collections.Counter),
            "kit": collections.defaultdict(collections.Counter)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--builds", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"),
                        help="build folder holding base_1.0 to base_1.3")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    functions = read_functions(LIBERTY)
    placed = new_table()
    changed = new_table()

    for release, old_path, new_path in RELEASES:

        # Cells that each ECO placed
        print(f"spare_counts: release {release}, reading final netlists", file=sys.stderr)
        old = Netlist(locate(args.builds, LAYOUTS[release][0]), functions)
        new = Netlist(locate(args.builds, LAYOUTS[release][1]), functions)
        cells = placed_logic(old, new)
        print(f"spare_counts: release {release}, {len(cells)} logic cells and flops placed by the ECO", file=sys.stderr)
        for name in cells:
            count(placed, release, new.unit(name), new.cells[name][0])

        # Logic of changed function in the synthesized netlists
        print(f"spare_counts: release {release}, reading synthesized netlists", file=sys.stderr)
        old = Netlist(locate(args.builds, old_path), functions)
        new = Netlist(locate(args.builds, new_path), functions)
        for function in ("dfrbpq", "slgcp"):
            for register in sorted(registers(new, function) - registers(old, function)):
                count(changed, release, register, "sg13g2_" + function)
        cells, inputs = changed_logic(old, new)
        print(f"spare_counts: release {release}, {inputs} inputs of other function, {len(cells)} new logic cells", file=sys.stderr)
        for name in cells:
            count(changed, release, new.unit(name), new.cells[name][0])

    seen = {f for table in (placed, changed) for row in table["fix"].values() for f in row}
    columns = FUNCTIONS + sorted(seen - set(FUNCTIONS))

    print("Logic of the review fixes F1 to H3, by spare function")
    print("Generated by scripts/spare_counts.py from the netlists of releases 1.0 to 1.3 (make base-layout-1.3).")
    print("Larger cells count as the spare functions that they equal. Each cell goes to the fix of the")
    print("first register, macro or pad that it feeds. Row none holds cells of units that no fix changed.")
    print()
    print_table("Placed by the ECOs: cells of each final netlist that the one before lacks, less buffers,\n"
                "delay cells, the repair's and clock tree's cells, ties and fill", placed["fix"], placed["instance"], columns)
    print_table("Changed function: synthesized cells that feed an input of changed function and whose own\n"
                "function (either polarity) and fan-out structure the netlist before lacks, with new flops and gates",
                changed["fix"], changed["instance"], columns)
    print("Kit cells placed by the ECOs, per fix")
    for fix in sorted(placed["kit"], key=lambda f: (f == "none", f)):
        print(f"  {fix:6s}" + " ".join(f"{k}:{v}" for k, v in sorted(placed["kit"][fix].items())))


if __name__ == "__main__":
    main()

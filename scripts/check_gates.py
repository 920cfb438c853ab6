#!/usr/bin/env python3
# Clock gate check of a netlist

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"


class NetlistError(Exception):
    pass


# Liberty

def braced(text, start):
    """End of the group whose opening brace is at or after start."""
    depth = 0
    position = text.index("{", start)
    while True:
        match = re.compile(r"[{}]").search(text, position)
        if match is None:
            raise NetlistError("unbalanced braces in Liberty")
        depth += 1 if match.group() == "{" else -1
        position = match.end()
        if depth == 0:
            return position


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = set()
        self.clock_pins = set()
        self.kind = "logic"


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
        end = braced(text, match.start())
        body = text[match.end():end]
        cell = Cell(match.group(1))

        # pins and buses, with direction and function
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*{", body):
            pin_body = body[pin.end():braced(body, pin.start())]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            name = pin.group(2)
            if direction is None:
                continue
            if direction.group(1) == "output":
                cell.outputs[name] = function.group(1) if function else None
            elif direction.group(1) in ("input", "inout"):
                cell.inputs.add(name)
            if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                cell.clock_pins.add(name)

        # sort the cell by its storage and function
        flop = re.search(r"\bff\s*\([^)]*\)\s*{", body)
        if "clock_gating_integrated_cell" in body:
            cell.kind = "gate"
        elif flop:
            cell.kind = "flop"
            clocked = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body[flop.end():braced(body, flop.start())])
            if clocked:
                cell.clock_pins = set(re.findall(r"\w+", clocked.group(1)))
        elif re.search(r"\blatch\s*\([^)]*\)\s*{", body):
            cell.kind = "latch"
        elif cell.clock_pins:
            cell.kind = "macro"
        elif len(cell.outputs) == 1 and len(cell.inputs) <= 1:
            function = next(iter(cell.outputs.values())) or ""
            compact = function.replace(" ", "")
            if len(cell.inputs) == 1:
                pin = next(iter(cell.inputs))
                if compact in (pin, f"({pin})"):
                    cell.kind = "buffer"
                elif compact in (f"!{pin}", f"!({pin})", f"{pin}'", f"({pin})'"):
                    cell.kind = "inverter"
            elif compact in ("0", "1"):
                cell.kind = "constant"
        cells[cell.name] = cell


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:]
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    number = int(digits, base)
    return [str((number >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            want = value or kind or "more text"
            raise NetlistError(f"line {token[2]}: expected {want}, found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            token = self.take()
            if token[1] not in ("module", "macromodule"):
                raise NetlistError(f"line {token[2]}: cannot read '{token[1]}' outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take()[1], ansi=True)
                    continue
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        # declarations, assignments and instances up to endmodule
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                self.declaration(module, token[1])
            elif token[1] == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression(), token[2]))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"line {token[2]}: cannot read '{token[1]}'")

    def declaration(self, module, direction, ansi=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take(kind="name")[1]
            if width:
                module.ranges[name] = width
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if direction in ("supply0", "supply1"):
                module.assigns.append((("name", name, None), ("constant", "1'b0" if direction == "supply0" else "1'b1"),
                                       self.peek()[2]))
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if not ansi:
            self.take(";")

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                self.take("}")
                return ("concat", [inner] * count)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "constant":
            self.take()
            return ("constant", token[1])
        if token[0] == "number":
            self.take()
            return ("constant", "32'd" + token[1])
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
            self.take("]")
            return ("select", name, high, low)
        return ("name", name, None)

    def instance(self, module):
        cell, line = self.take(kind="name")[1:]
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters of {cell} are not read")
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"line {self.peek()[2]}: {cell} {name} connects by position")
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))


class Nets:
    """Bits of every net, joined where assignments and ports tie them."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep a constant as the root, so that a tied net reads as its value
        if second in ("0", "1", "x"):
            first, second = second, first
        self.parent[second] = first


def bits(expression, module, prefix):
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(part, module, prefix)]
    if kind == "constant":
        return constant_bits(expression[1])
    name = expression[1]
    if kind == "select":
        high, low = expression[2], expression[3]
    elif name in module.ranges:
        high, low = module.ranges[name]
    else:
        return [prefix + name]
    step = -1 if high >= low else 1
    return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.nets = Nets()
        self.instances = []
        self.unknown = defaultdict(int)
        self.top = modules[top]
        self.elaborate(self.top, "")

        # pins of every cell on each net
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for cell_name, name, pins in self.instances:
            cell = self.cells[cell_name]
            for pin, bit in pins.items():
                net = self.nets.find(bit)
                if pin.split("[")[0] in cell.outputs:
                    self.drivers[net].append((name, cell_name, pin))
                else:
                    self.loads[net].append((name, cell_name, pin))
        self.pins = {name: {pin: self.nets.find(bit) for pin, bit in pins.items()} for _, name, pins in self.instances}
        self.cell_of = {name: cell_name for cell_name, name, _ in self.instances}

        # top ports drive the nets of inputs
        self.ports = {}
        for port in self.top.ports:
            for bit in bits(("name", port, None), self.top, ""):
                self.ports[self.nets.find(bit)] = bit
                if self.top.directions.get(port) == "input":
                    self.drivers[self.nets.find(bit)].append((bit, "port", port))

    def elaborate(self, module, prefix):
        for left, right, line in module.assigns:
            left_bits = bits(left, module, prefix)
            right_bits = bits(right, module, prefix)
            if len(right_bits) < len(left_bits):
                right_bits = ["0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.nets.join(source, target)
        for cell_name, name, pins, line in module.instances:
            if cell_name in self.modules:
                child = self.modules[cell_name]
                for port, expression in pins.items():
                    inner = bits(("name", port, None), child, prefix + name + "/")
                    outer = bits(expression, module, prefix)
                    for first, second in zip(inner, outer):
                        self.nets.join(first, second)
                self.elaborate(child, prefix + name + "/")
                continue
            if cell_name not in self.cells:
                if any(expression is not None for expression in pins.values()):
                    self.unknown[cell_name] += 1
                continue
            scalar = {}
            for pin, expression in pins.items():
                pin_bits = bits(expression, module, prefix)
                if len(pin_bits) == 1:
                    scalar[pin] = pin_bits[0]
                else:
                    for index, bit in enumerate(pin_bits):
                        scalar[f"{pin}[{len(pin_bits) - 1 - index}]"] = bit
            self.instances.append((cell_name, prefix + name, scalar))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net in ("0", "1"):
            return ("constant", net)
        if len(drivers) != 1:
            return ("none" if not drivers else "many", drivers)
        name, cell_name, pin = drivers[0]
        if cell_name == "port":
            return ("port", pin)
        if self.cells[cell_name].kind == "constant":
            return ("constant", self.cells[cell_name].outputs[pin])
        return ("cell", name, cell_name, pin)

    def cell_kind(self, cell_name, pin):
        cell = self.cells.get(cell_name)
        if cell is None:
            return "unknown"
        base = pin.split("[")[0]
        if base not in cell.outputs and pin not in cell.outputs:
            return "logic"
        return cell.kind

    def through_buffers(self, net, stop, kinds):
        """Follow a net back through cells of the given kinds until the stop net.

        Returns the net reached, its driver and the count of each kind passed.
        """
        passed = {kind: 0 for kind in kinds}
        while net != stop:
            driver = self.driver(net)
            if driver[0] != "cell" or self.cell_kind(driver[2], driver[3]) not in kinds:
                return net, driver, passed
            passed[self.cells[driver[2]].kind] += 1
            net = self.pins[driver[1]].get(next(iter(self.cells[driver[2]].inputs)))
        return net, None, passed


# Checks of one gate

def enable_source(design, net, enable_net, enable_name, kinds):
    """Describe where a test enable comes from; returns (whether it is the enable alone, text)."""
    reached, driver, passed = design.through_buffers(net, enable_net, kinds)
    path = " and ".join(f"{count} {kind}s" for kind, count in passed.items() if count) or "0 buffers"
    if reached == enable_net:
        if passed.get("inverter", 0) % 2:
            return False, f"{enable_name} inverted, through {path}"
        return True, f"{enable_name} through {path}"
    after = f" after {path}" if sum(passed.values()) else ""
    if driver[0] == "constant":
        return False, f"a constant {driver[1]}{after}"
    if driver[0] == "port":
        return False, f"port {driver[1]}{after}"
    if driver[0] in ("none", "many"):
        return False, f"net {reached} with {'no driver' if driver[0] == 'none' else 'several drivers'}{after}"
    return False, f"{driver[2]} {driver[1]}{after}"


def loads_below(design, net, gate_cell, flops=None):
    """Flops, nested gates, macros and other loads on a clock net, through buffers and inverters.

    The names of the flops clocked directly are added to flops when it is given.
    """
    found = defaultdict(int)
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell_name, pin in design.loads.get(net, []):
            cell = design.cells[cell_name]
            if cell.kind in ("buffer", "inverter"):
                found["buffers"] += 1
                pending.extend(design.pins[name][output] for output in cell.outputs if output in design.pins[name])
            elif cell.kind == "flop" and pin in cell.clock_pins:
                found["flops"] += 1
                if flops is not None:
                    flops.append(name)
            elif cell_name == gate_cell and pin == "CLK":
                found["gates"] += 1
                below = loads_below(design, design.pins[name].get("GCLK"), gate_cell)
                found["nested flops"] += below["flops"] + below["nested flops"]
            elif cell.kind == "latch":
                found["latches"] += 1
            elif cell.kind == "macro" and pin in cell.clock_pins:
                found["macros"] += 1
            else:
                found["other"] += 1
    return found


def default_liberty():
    root = os.environ.get("PDK_ROOT", "")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return ([os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
            + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "*_typ_1p20V_25C.lib"))))


def gate_enable(design, net, enable_net, enable_name):
    """Describe a used spare gate's enable; returns (whether logic drives it, text)."""
    reached, driver, passed = design.through_buffers(net, enable_net, ("buffer", "inverter"))
    path = " and ".join(f"{count} {kind}s" for kind, count in passed.items() if count)
    after = f" through {path}" if path else ""
    if reached == enable_net:
        return False, f"{enable_name}{after}"
    if driver[0] == "constant":
        return False, f"a constant {driver[1]}{after}"
    if driver[0] == "port":
        return False, f"port {driver[1]}{after}"
    if driver[0] in ("none", "many"):
        return False, f"net {reached} with {'no driver' if driver[0] == 'none' else 'several drivers'}{after}"
    return True, f"{driver[2]} {driver[1]}/{driver[3]}{after}"


def group_tie(design, net, prefix, value):
    """Name of the group's tie cell that alone drives a net at a value, or None."""
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        return None
    name, cell_name, pin = drivers[0]
    if cell_name == "port" or design.cells[cell_name].kind != "constant" \
            or design.cells[cell_name].outputs[pin] != value or not name.startswith(prefix):
        return None
    return name


def check_spare_gate(design, name, problems, enable_net, enable_name):
    """Check what is particular to a spare gate; returns whether it is in use and its text for the report.

    A gate whose GATE is tied low by its own group is free, and any other is in use.
    """
    group = re.match(r"spare_g(\d\d)_gate0$", name)
    if group is None:
        problems.append("not named spare_gNN_gate0")
        return False, ""
    prefix = f"spare_g{group.group(1)}_"
    pins = design.pins[name]

    # GATE held low by a tie cell of the group, or else a functional enable
    tie = group_tie(design, pins.get("GATE"), prefix, "0")
    if tie:
        used = False
        text = f"; free, GATE tied low by {tie}"
    else:
        used = True
        logic, source = gate_enable(design, pins.get("GATE"), enable_net, enable_name)
        if not logic:
            problems.append(f"GATE is in use but not driven by logic ({source})")
        text = f"; in use, GATE from {source}"

    # GCLK of a free gate clocks exactly the group's spare flops
    clocked = []
    loads_below(design, pins.get("GCLK"), design.cell_of[name], clocked)
    group_flops = {other for cell_name, other, _ in design.instances
                   if other.startswith(prefix + "flop") and design.cells[cell_name].kind == "flop"}
    if not used:
        outside = sorted(set(clocked) - group_flops)
        missed = sorted(group_flops - set(clocked))
        # a flop taken into use behind a shut gate would never load
        taken = sorted(flop for flop in group_flops & set(clocked)
                       if not group_tie(design, design.pins[flop].get("D"), prefix, "0")
                       or not group_tie(design, design.pins[flop].get("RESET_B"), prefix, "1"))
        if taken:
            problems.append(f"GATE tied low, but GCLK clocks {len(taken)} spare flops in use ({', '.join(taken[:3])})")
        if outside:
            problems.append(f"GCLK clocks {len(outside)} flops that are not the group's spares ({', '.join(outside[:3])})")
        if missed:
            problems.append(f"GCLK misses {len(missed)} of the group's spare flops ({', '.join(missed[:3])})")
    return used, f"{text}; group flops {len(group_flops)}"


def main():
    parser = argparse.ArgumentParser(description="Check every clock gate of a netlist: its test enable is the scan "
                                                 "enable alone, through buffers and inverter pairs from its pad, and "
                                                 "its clock reaches flops. A free spare gate also has its gate input "
                                                 "tied low and clocks its own group's spare flops, and one in use has "
                                                 "its gate input driven by logic.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=None, help="Liberty files of every cell (default: the kit's)")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--scan-enable", default="u_pad_scan_en/p2c", metavar="INSTANCE/PIN",
                        help="pin whose net is every gate's test enable: the scan enable pad's core side")
    parser.add_argument("--buffers-only", action="store_true",
                        help="fail a test enable that passes an inverter, even one of a pair")
    parser.add_argument("--gate-cell", default=GATE_CELL)
    args = parser.parse_args()

    failures = []
    try:
        # read the cells
        cells = {}
        for path in args.liberty or default_liberty():
            if not os.path.isfile(path):
                raise NetlistError(f"no Liberty file {path}")
            read_liberty(path, cells)
        if args.gate_cell not in cells:
            raise NetlistError(f"no cell {args.gate_cell} in the Liberty files")
        print(f"check_gates: {len(cells)} cells read from Liberty", flush=True)

        # read and join the netlist
        if not os.path.isfile(args.netlist):
            raise NetlistError(f"no netlist {args.netlist}")
        modules = Parser(tokenize(open(args.netlist).read())).modules()
        if not modules:
            raise NetlistError(f"no module in {args.netlist}")
        used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
        top = args.top or next((name for name in modules if name not in used), None)
        if top not in modules:
            raise NetlistError(f"no top module {top}")
        design = Design(modules, cells, top)
        print(f"check_gates: {args.netlist}: top {top}, {len(design.instances)} cell instances", flush=True)
        for cell_name, count in sorted(design.unknown.items()):
            failures.append(f"{count} instances of {cell_name}, which no Liberty file gives")

        # find the scan enable's net
        enable_instance, _, enable_pin = args.scan_enable.rpartition("/")
        enable_net = design.pins.get(enable_instance, {}).get(enable_pin)
        if enable_net is None:
            raise NetlistError(f"no pin {args.scan_enable} with a net")
        print(f"check_gates: scan enable {args.scan_enable} on net {enable_net}", flush=True)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"check_gates: {error}")
        print("FAIL")
        return 1

    # check each gate, the spares after the design's own
    # Repair builds the scan enable's tree of buffers and inverter pairs, so a
    # pair passes unless the literal rule is asked for.
    kinds = ("buffer",) if args.buffers_only else ("buffer", "inverter")
    rule = "buffers" if args.buffers_only else "buffers and inverter pairs"
    gates = sorted(name for cell_name, name, _ in design.instances if cell_name == args.gate_cell)
    spares = [name for name in gates if name.startswith("spare_")]
    in_use = []
    for name in [name for name in gates if name not in spares] + spares:
        if name == (spares or [None])[0]:
            print(f"check_gates: spare gates")
        pins = design.pins[name]
        problems = []
        if "SCE" not in pins:
            problems.append("SCE unconnected")
            source = "unconnected"
        else:
            alone, source = enable_source(design, pins["SCE"], enable_net, args.scan_enable, kinds)
            if not alone:
                problems.append(f"SCE is not {args.scan_enable} through {rule} alone")
        found = loads_below(design, pins["GCLK"], args.gate_cell) if "GCLK" in pins else defaultdict(int)
        if found["flops"] + found["nested flops"] == 0:
            problems.append("GCLK reaches no flop")
        used, group = check_spare_gate(design, name, problems, enable_net, args.scan_enable) \
            if name in spares else (False, "")
        if used:
            in_use.append(name)
        extras = "".join(f", {found[kind]} {kind}" for kind in ("gates", "nested flops", "latches", "macros", "other")
                         if found[kind])
        verdict = "FAIL " + "; ".join(problems) if problems else "ok"
        kind = "spare gate" if name in spares else "gate"
        print(f"{kind} {name}: SCE from {source}; GCLK drives {found['flops']} flops through {found['buffers']} buffers"
              f"{extras}{group}: {verdict}")
        if problems:
            failures.append(f"{kind} {name}: {'; '.join(problems)}")

    # verdict
    if len(gates) == len(spares):
        failures.append(f"no {args.gate_cell} in the netlist outside the spares")
    for failure in failures:
        print(f"check_gates: {failure}")
    print(f"check_gates: spare gates in use: {', '.join(in_use) or 'none'}")
    print(f"check_gates: {len(gates) - len(spares)} gates and {len(spares)} spare gates ({len(spares) - len(in_use)} free, "
          f"{len(in_use)} in use), {len(failures)} failures")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

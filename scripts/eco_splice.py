#!/usr/bin/env python3
"""ECO netlist with the base's logic in unchanged units"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")

# Clocks and resets keep the new netlist's trees, which the base plan and the
# layout's own trees then take over.
SKIPPED_PINS = {"CLK", "A_CLK", "B_CLK", "RESET_B", "SET_B", "GATE_N"}


def fail(message):
    sys.exit(f"eco_splice: FAIL, {message}")


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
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
    return [part.strip() for part in parts]


def refs(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return split_top(expression[1:-1])
    return [expression] if expression else []


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.header, body = text.split(";", 1)[0] + ";", text.split(";", 1)[1]
        self.ports = []
        self.cells = {}
        self.order = []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self.ports.append(statement + ";")
                continue
            if words[0] == "wire":
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"cannot read {statement[:100]!r} in {path}")
            master, name, body_text = match.groups()
            pins = []
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", body_text, re.S):
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"no direction of {master}/{pin}")
                pins.append([pin, direction, refs(expression)])
            self.cells[name] = [master, pins]
            self.order.append(name)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, direction, nets in pins:
                for bit, net in enumerate(nets):
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))


def is_start(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("RM_") or master.startswith("sg13g2_IOPad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="name prefixes of units kept from the base")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    print(f"eco_splice: base {len(base.cells)} cells, new {len(new.cells)} cells", flush=True)

    # Map a start net of the base to the new netlist
    # A register, macro or pad output maps to the same pin of the same cell,
    # and a port to itself.
    def mapped_start(net):
        if net not in base.driver:
            return net if net not in new.driver else None
        name, pin, bit = base.driver[net]
        if name not in new.cells or new.cells[name][0] != base.cells[name][0]:
            return None
        for new_pin, direction, nets in new.cells[name][1]:
            if new_pin == pin:
                return nets[bit]
        return None

    # Cone of a base net back to registers, macros, pads and ports
    def cone(net, cells, starts):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in base.driver or is_start(base.cells[base.driver[net][0]][0]):
                target = mapped_start(net)
                if target is None:
                    return False
                starts[net] = target
                continue
            name = base.driver[net][0]
            cells.add(name)
            for pin, direction, nets in base.cells[name][1]:
                if direction == "INPUT":
                    stack.extend(nets)
        return True

    # Choose the ends whose base cone can be taken
    # Every data input of a register, gate or macro of a kept unit takes the
    # base's logic, if all that logic starts at cells that the new netlist has
    # too.
    kept_cells = set()
    starts = {}
    ends = []
    fallback = 0
    for name, (master, pins) in new.cells.items():
        if not any(name.lstrip("\\").startswith(prefix) for prefix in args.keep):
            continue
        if not (is_start(master) and name in base.cells and base.cells[name][0] == master):
            continue
        base_pins = {pin: nets for pin, direction, nets in base.cells[name][1]}
        for pin, direction, nets in pins:
            if direction != "INPUT" or pin in SKIPPED_PINS or pin not in base_pins:
                continue
            for bit, net in enumerate(nets):
                cells, cone_starts = set(), {}
                if cone(base_pins[pin][bit], cells, cone_starts):
                    kept_cells |= cells
                    starts.update(cone_starts)
                    ends.append((name, pin, bit, base_pins[pin][bit]))
                else:
                    fallback += 1
    print(f"eco_splice: {len(ends)} ends take the base's logic ({len(kept_cells)} cells), {fallback} keep the new", flush=True)

    # Rename what the new netlist shares by name with the kept logic
    # The base's names stay, so that the layout's netlist update finds the
    # base layout's cells and nets as they are.
    kept_nets = set()
    for name in kept_cells:
        for pin, direction, nets in base.cells[name][1]:
            if direction == "OUTPUT":
                kept_nets.update(nets)
    # Cells and nets share one name space in some readers, so a clash with
    # either is renamed.
    kept_names = kept_cells | kept_nets
    net_names = set(new.driver) | set(new.loads)
    rename = {net: net + "_new" for net in net_names if net in kept_names}
    for name, (master, pins) in new.cells.items():
        for entry in pins:
            entry[2] = [rename.get(net, net) for net in entry[2]]
    starts = {net: rename.get(target, target) for net, target in starts.items()}
    cell_rename = {name: name + "_new" for name in new.cells if name in kept_names}
    new.cells = {cell_rename.get(name, name): value for name, value in new.cells.items()}
    new.order = [cell_rename.get(name, name) for name in new.order]

    # Add the kept logic, its start nets mapped to the new netlist
    def base_net(net):
        return starts.get(net, net)
    for name in sorted(kept_cells):
        master, pins = base.cells[name]
        new.cells[name] = [master, [[pin, direction, [base_net(net) for net in nets]] for pin, direction, nets in pins]]
        new.order.append(name)

    # Connect the ends
    for name, pin, bit, net in ends:
        for entry in new.cells[name][1]:
            if entry[0] == pin:
                entry[2][bit] = base_net(net)

    # Remove the new logic that now drives nothing, port nets aside
    new.index()
    removed = 0
    changed = True
    while changed:
        changed = False
        for name in list(new.cells):
            master, pins = new.cells[name]
            if is_start(master) or name in kept_cells:
                continue
            outputs = [net for pin, direction, nets in pins if direction == "OUTPUT" for net in nets]
            if outputs and all(not new.loads.get(net) and not re.match(r"^[a-z_]+(\[\d+\])?$", net) for net in outputs):
                del new.cells[name]
                removed += 1
                changed = True
        if changed:
            new.index()
    new.order = [name for name in new.order if name in new.cells]
    print(f"eco_splice: {removed} cells of the new logic left without loads removed", flush=True)

    # Write the netlist
    port_names = set()
    for line in new.ports:
        port_names.add(line.split()[-1].rstrip(";"))
    wires = set()
    for master, pins in new.cells.values():
        for pin, direction, nets in pins:
            for net in nets:
                if net.startswith("\\") or not re.match(r"^\w+\[\d+\]$", net):
                    if net.split("[")[0] not in port_names:
                        wires.add(net)
    with open(args.output, "w") as stream:
        stream.write(new.header + "\n")
        for line in new.ports:
            stream.write("  " + line + "\n")
        for net in sorted(wires):
            stream.write(f"  wire {net} ;\n")
        for name in new.order:
            master, pins = new.cells[name]
            connections = []
            for pin, direction, nets in pins:
                expression = nets[0] + " " if len(nets) == 1 else "{ " + ", ".join(n + " " for n in nets) + "}"
                connections.append(f".{pin}({expression})")
            stream.write(f"  {master} {name} ( " + ", ".join(connections) + " );\n")
        stream.write("endmodule\n")
    print(f"eco_splice: {len(new.cells)} cells written to {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Logic changed between two synthesized netlists, held to a change table

import argparse
import sys

import spare_counts
from spare_counts import Netlist, endpoints, read_functions, register_name


def read_table(path):
    table = {"flop": [], "gate": [], "reset": [], "loads": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in table:
                raise SystemExit(f"metal_diff: FAIL, {path} line {number}: cannot read '{line.strip()}'")
            table[words[0]].append(words[1:])
    if not table["flop"] or not table["loads"]:
        raise SystemExit(f"metal_diff: FAIL, {path} gives no flop or no loads")
    return table


def is_target(name, targets):
    return any(name == prefix or name.startswith(prefix + "[") for prefix in targets)


def sequential(netlist):
    return {register_name(name): name for name in netlist.cells if netlist.kind(name) == "register"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--table", required=True, help="change table")
    parser.add_argument("--liberty", default=spare_counts.LIBERTY)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    table = read_table(args.table)
    targets = [word for row in table["loads"] for word in row]
    lines = []
    failures = []

    def say(text):
        print(f"metal_diff: {text}")
        lines.append(text)

    # Read both netlists
    functions = read_functions(args.liberty)
    base = Netlist(args.base, functions)
    new = Netlist(args.new, functions)
    base_registers = sequential(base)
    new_registers = sequential(new)
    added = sorted(set(new_registers) - set(base_registers))
    dropped = sorted(set(base_registers) - set(new_registers))
    say(f"{len(base_registers)} registers and gates in the base, {len(new_registers)} in the new netlist")
    say(f"added: {', '.join(added) or 'none'}")
    say(f"dropped: {', '.join(dropped) or 'none'}")

    # Every added register or gate must be in the table, and none may go
    listed = {row[0] for row in table["flop"] + table["gate"]}
    for name in added:
        if name not in listed:
            failures.append(f"{name} is new but not in the table")
    for name in listed - set(added):
        failures.append(f"{name} is in the table but not new")
    for name in dropped:
        failures.append(f"{name} is dropped, which metal alone cannot do")

    # Inputs of every register, gate, macro and pad, from random words at
    # every register output
    before = endpoints(base)
    after = endpoints(new)
    changed = sorted(key for key in after if key in before and before[key] != after[key])
    say(f"{len(changed)} inputs of base registers, macros and pads of other function")
    for key in changed:
        if not is_target(key.split("/")[0], targets):
            failures.append(f"{key} changed but its register is not among the table's loads")

    # Sources of the new registers' and gates' inputs
    # An input equal to one register output of both netlists names that
    # register as its source.
    outputs = {}
    for name, full in base_registers.items():
        if name in new_registers:
            for pin in ("Q", "GCLK"):
                if pin in new.cells[new_registers[name]][1]:
                    outputs[new.value(new.cells[new_registers[name]][1][pin])] = name
    sources = {}
    for row in table["flop"] + table["gate"]:
        name, spare, source = row
        pin = "D" if row in table["flop"] else "GATE"
        key = f"{name}/{pin}"
        found = outputs.get(after.get(key), "(none)")
        sources[name] = found
        say(f"{key} equals the output of {found}; table: {source}, taken by {spare}")
        if found != source:
            failures.append(f"{key} is not the output of {source}")

    # The table's loads read the new registers where they read the sources
    # The base is simulated again with each source's output word replaced by
    # its new register's, and every changed input must then equal the new one.
    swap = {}
    for name, spare, source in table["flop"]:
        source_cell = base_registers.get(source)
        new_cell = new_registers.get(name)
        if source_cell is None or new_cell is None:
            failures.append(f"{source} or {name} is not found")
            continue
        swap[base.cells[source_cell][1]["Q"]] = new.value(new.cells[new_cell][1]["Q"])
    base.values = dict(swap)
    swapped = endpoints(base)
    for key in changed:
        if swapped.get(key) != after[key]:
            failures.append(f"{key} does not read the new registers in place of their sources")
    say(f"{len(changed)} changed inputs checked with the sources swapped for the new registers")

    for failure in failures:
        say(f"FAIL {failure}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        print(f"metal_diff: FAIL, {len(failures)} differences from the table", file=sys.stderr)
        return 1
    say("PASS the change table covers every changed register")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Port timing of the hand-off Liberty against sign-off's"""

import argparse
import os
import re
import sys

GROUPS = [
    ("dac", r"dac_data\[\d+\]|dac_iq", "dac_clk"),
    ("pps_out", r"pps_out", "dac_clk"),
    ("clean", r"clean_data\[\d+\]|clean_iq", "clean_clk"),
    ("rx", r"rx_data\[\d+\]|rx_iq", "rx_clk"),
]
FORWARDED = {"dac_clk": "clk", "clean_clk": "clk"}
SIDES = ("setup", "hold")


class CheckError(Exception):
    pass


def group_of(port):
    for name, pattern, clock in GROUPS:
        if re.fullmatch(pattern, port):
            return name, clock
    return None, None


def read_signoff(path):
    """Each bus port's slack from sign-off's timing facts: outputs at the port, inputs at their bus clock's registers."""
    if not os.path.isfile(path):
        raise CheckError(f"sign-off's report {path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with its end line, so it was cut short")
    ports, slacks, clocks = {}, [], {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                side, role, at_port, slack, endpoint, startpoint = fields[1:]
                slacks.append((side, role, at_port == "1", float(slack), endpoint, startpoint))
            elif fields[0] == "sink":
                clock, pin, latency = fields[1:]
                float(latency)
                clocks.setdefault(pin.rsplit("/", 1)[0], set()).add(clock)
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read the line {line[:120]!r}")

    figures = {}
    for port, direction in ports.items():
        group, clock = group_of(port)
        if group is None:
            continue
        for side in SIDES:
            if direction == "output":
                found = [slack for check_side, role, at_port, slack, endpoint, _ in slacks
                         if at_port and endpoint == port and role == f"output {side}"]
            else:
                found = []
                for check_side, role, at_port, slack, endpoint, startpoint in slacks:
                    if startpoint != port or role != side:
                        continue
                    instance = endpoint.rsplit("/", 1)[0]
                    if instance not in clocks:
                        raise CheckError(f"{path}: {endpoint}, reached from {port}, has no clock in the report")
                    if clock in clocks[instance]:
                        found.append(slack)
            if not found:
                raise CheckError(f"{path}: no {side} figure for {port} against {clock}")
            figures[port, side] = min(found)
    return figures


def read_timing(path):
    """Rows of a port timing session: port, side, slack with and without the reconvergence credit."""
    if not os.path.isfile(path):
        raise CheckError(f"the port timing {path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with its end line, so it was cut short")
    rows = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in SIDES:
            raise CheckError(f"{path}:{number}: cannot read the line {line[:120]!r}")
        if "none" in fields[2:]:
            rows[fields[0], fields[1]] = None
            continue
        try:
            rows[fields[0], fields[1]] = float(fields[2]), float(fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read the line {line[:120]!r}")
    return rows


def read_arcs(path):
    """Timing groups of each pin of the Liberty: (related pin, timing type)."""
    if not os.path.isfile(path):
        raise CheckError(f"the timing view {path} is missing")
    arcs = {}
    pin = None
    depth = pin_depth = 0
    related = kind = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
            arcs.setdefault(pin, set())
        elif pin is not None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            related = kind = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        if pin is not None and related and kind:
            arcs[pin].add((related, kind))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if not arcs:
        raise CheckError(f"{path} holds no pin")
    return arcs


def check_arcs(arcs, figures, corner):
    """Require each bus port and forwarded clock with the arcs that its board timing uses."""
    problems = []
    wanted = {}
    for port, _ in figures:
        group, clock = group_of(port)
        if group == "rx":
            wanted[port] = {(clock, "setup_rising"), (clock, "hold_rising")}
        else:
            wanted[port] = {("clk", "rising_edge")}
    for clock, source in FORWARDED.items():
        wanted[clock] = {(source, "combinational")}
    for pin, needed in sorted(wanted.items()):
        if pin not in arcs:
            problems.append(f"{corner}: the Liberty has no pin {pin}")
            continue
        for related, kind in sorted(needed - arcs[pin]):
            problems.append(f"{corner}: the Liberty has no {kind} arc from {related} at {pin}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode (timing/func)")
    parser.add_argument("--timing", required=True, help="folder of the layout_CORNER.tsv and view_CORNER.tsv sessions")
    parser.add_argument("--views", required=True, help="folder of the plb_chip_CORNER.lib views")
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference in ns")
    parser.add_argument("--output", help="table of every port to write")
    args = parser.parse_args()

    print("views-ports: sign-off's figures are the slack of each port in its timing facts (sta.tsv):"
          " outputs at the port, inputs at the registers of their bus clock")
    problems = []
    table = []
    worst = (0.0, "")
    for corner in args.corners.split():
        try:
            figures = read_signoff(os.path.join(args.signoff, corner, "sta.tsv"))
            arcs = read_arcs(os.path.join(args.views, f"plb_chip_{corner}.lib"))
            layout = read_timing(os.path.join(args.timing, f"layout_{corner}.tsv"))
            view = read_timing(os.path.join(args.timing, f"view_{corner}.tsv"))
        except CheckError as error:
            problems.append(f"{corner}: {error}")
            continue
        problems += check_arcs(arcs, figures, corner)

        # Set the view, with the layout's credit for the shared clock trunk, against sign-off
        summary = {}
        for (port, side), signed in sorted(figures.items()):
            group, _ = group_of(port)
            if layout.get((port, side)) is None:
                problems.append(f"{corner}: the layout has no {side} path at {port}")
                continue
            if view.get((port, side)) is None:
                problems.append(f"{corner}: the view has no {side} path at {port}")
                continue
            credit = layout[port, side][0] - layout[port, side][1]
            timed = view[port, side][1] + credit
            difference = timed - signed
            table.append((corner, group, port, side, signed, view[port, side][0], credit, difference))
            entry = summary.setdefault((group, side), {"ports": 0, "worst": (0.0, port), "credits": []})
            entry["ports"] += 1
            entry["credits"].append(credit)
            if abs(difference) >= abs(entry["worst"][0]):
                entry["worst"] = (difference, port)
            if abs(difference) > args.tolerance:
                problems.append(f"{corner}: {port} {side} slack {timed:.3f} ns on the view with the trunk credit,"
                                f" {signed:.3f} ns in sign-off ({difference:+.3f} ns)")
            if abs(difference) >= abs(worst[0]):
                worst = (difference, f"{port} {side} at {corner}")
        for group, _, _ in GROUPS:
            entries = [summary[group, side] for side in SIDES if (group, side) in summary]
            if not entries:
                continue
            parts = [f"{side} {summary[group, side]['worst'][0]:+.3f} ns ({summary[group, side]['worst'][1]})"
                     for side in SIDES if (group, side) in summary]
            credits = [credit for entry in entries for credit in entry["credits"]]
            count = entries[0]["ports"]
            print(f"views-ports: {corner} {group}, {count} port{'s' if count > 1 else ''}: {', '.join(parts)},"
                  f" trunk credit {min(credits):.3f} to {max(credits):.3f} ns")

    if args.output:
        with open(args.output, "w") as stream:
            stream.write("corner\tgroup\tport\tside\tsignoff_ns\tview_ns\tcredit_ns\tdifference_ns\n")
            for row in table:
                stream.write("\t".join(row[:4]) + "".join(f"\t{value:.4f}" for value in row[4:]) + "\n")

    for problem in problems:
        print(f"views-ports: FAIL {problem}")
    if problems or not table:
        print(f"FAIL views-ports: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        sys.exit(1)
    print(f"PASS views-ports: {len(table)} port checks within {args.tolerance:.3f} ns of sign-off,"
          f" largest {worst[0]:+.3f} ns ({worst[1]})")


if __name__ == "__main__":
    main()

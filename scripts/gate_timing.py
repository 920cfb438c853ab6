"""Clock pads and resets in runs with SDF"""

import os
import re

CLOCK_PADS = ["u_pad_dac_clk", "u_pad_clean_clk"]
RESET_FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
PROBE = "plb_reset_probe"
RESET_MARGIN_NS = 1.0
GATE_SETTLE_NS = 10.0
BACKSLASH = "\\"
VIOLATION = re.compile(r"^timed: violation at ([\d.]+) ns: (\S+) (\S+), short by \S+ ps, reference at ([\d.]+) ns$")


def clock_pad_sdf(source, out_dir):
    """Copy an SDF file into out_dir with no pulse limit on the forwarded clock pads."""
    text = open(source).read()

    # Give the two forwarded clock pads no pulse limit
    # At 8 ns and the slow corner the simulator's inertial delay drops the
    # 3.43 ns low phase of dac_clk and clean_clk at a pad whose 50% delay into
    # 8 pF is 3.73 to 3.94 ns, while the real pad's edge (2.9 to 3.1 ns, 10 to
    # 90%) still reaches the rail. The data pads keep the SDF's own limits.
    for pad in CLOCK_PADS:
        cells = list(re.finditer(rf"\(INSTANCE\s+{pad}\s*\)", text))
        if len(cells) != 1:
            raise ValueError(f"{source}: {len(cells)} cells named {pad}, expected 1")
        end = text.find("(CELL", cells[0].end())
        path = re.compile(r"^([ \t]*)\(IOPATH\s+c2p\s+pad\s.*$", re.M).search(
            text, cells[0].end(), end if end >= 0 else len(text))
        if not path:
            raise ValueError(f"{source}: {pad} has no IOPATH c2p pad")
        text = text[:path.end()] + f"\n{path.group(1)}(PATHPULSEPERCENT c2p pad (0) (0))" + text[path.end():]

    copy = os.path.join(out_dir, os.path.splitext(os.path.basename(source))[0] + "_clock_pads.sdf")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def reset_nets(netlist_text):
    """RESET_B net of each flop with an asynchronous reset, by instance name; a flop tied to a constant is left out."""
    nets = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        pin = re.search(r"\.RESET_B\(\s*(\\\S+|\w+(?:\[\d+\])?)\s*\)", body)
        if pin and RESET_FLOP.fullmatch(master) and not re.match(r"\d", pin.group(1)):
            nets[name.lstrip("\\")] = pin.group(1)
    return nets


def write_reset_probe(nets, top, path):
    """Write a second top that records every change of the flops' reset nets."""
    # Read the nets in the netlist's scope rather than the flops' pins,
    # because references into thousands of cells made the runs four times slower.
    spelled = sorted(set(nets.values()))
    names = ",\n    ".join(f'"{net.lstrip(BACKSLASH)}"' for net in spelled)
    wires = "\n".join(f"  assign reset_b[{index}] = {top}.dut.{net}{' ' if net.startswith(BACKSLASH) else ''};"
                      for index, net in enumerate(spelled))
    text = f"""// Reset probe, written by scripts/gate_timing.py
`timescale 1ns / 1ps

module {PROBE};

  localparam int NETS = {len(spelled)};
  localparam string NAME [NETS] = '{{
    {names}}};

  wire [NETS-1:0] reset_b;
{wires}

  int file;
  string path;

  // Open the record that +reset_probe names
  initial begin
    if (!$value$plusargs("reset_probe=%s", path))
      $fatal(1, "reset probe: no +reset_probe=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "reset probe: cannot write %s", path);
  end

  // Write each change with its time
  for (genvar n = 0; n < NETS; n++) begin : g_net
    always @(reset_b[n])
      if (file != 0) $fdisplay(file, "%.3f %s %b", $realtime, NAME[n], reset_b[n]);
  end

  final
    if (file != 0) $fclose(file);

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)
    return path


def reset_history(path, nets, top):
    """Changes of each flop's reset net in time order, by the flop's name in the log, or None without a record."""
    if not os.path.isfile(path):
        return None
    changes = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3:
                changes.setdefault(words[1], []).append((float(words[0]), words[2]))
    return {f"{top}.dut.{name}": changes.get(net.lstrip(BACKSLASH), []) for name, net in nets.items()}


def held_in_reset(line, history):
    """Whether a violation is at a data input of a flop whose reset net is low all through the check."""
    found = VIOLATION.match(line)
    if not found or not history or found.group(2) not in DATA_CHECKS or found.group(3) not in history:
        return False

    # Widen the check by RESET_MARGIN_NS on each side
    # The probe reads the net at its driver, and the flop takes RESET_B later
    # by the wire's delay and by the simulator's shift for negative limits
    # (0.02 ns and 0.31 ns at most at the slow corner).
    first, last = sorted((float(found.group(1)), float(found.group(4))))
    first -= RESET_MARGIN_NS
    last += RESET_MARGIN_NS
    changes = history[found.group(3)]
    before = [value for time_ns, value in changes if time_ns < first]
    return bool(before) and before[-1] == "0" and not any(first <= time_ns <= last for time_ns, _ in changes)


def instances(netlist_text):
    """Each cell of the netlist as (master, name, {pin: net})."""
    cells = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|\w+(?:\[\d+\])?)\s*\)", body))
        cells.append((master, name.lstrip(BACKSLASH), pins))
    return cells


def gated_flops(netlist_text):
    """Flops that each clock gate clocks, through the buffers and inverters of its tree, by the gate's name.

    A gate whose clock also reaches anything else than the CLK pin of a flop
    with an asynchronous reset is left out.
    """
    cells = instances(netlist_text)
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((master, name, pin))
    outputs = {name: pins for master, name, pins in cells}
    gates = {}
    for master, name, pins in cells:
        if not CLOCK_GATE.fullmatch(master) or "GCLK" not in pins:
            continue
        flops, nets, seen, other = [], [pins["GCLK"]], set(), False
        while nets and not other:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load_master, load, pin in loads.get(net, []):
                if load == name:
                    continue
                if CLOCK_BUFFER.fullmatch(load_master) and pin == "A":
                    nets += [outputs[load][out] for out in ("X", "Y") if out in outputs[load]]
                elif RESET_FLOP.fullmatch(load_master) and pin == "CLK":
                    flops.append(load)
                else:
                    other = True
        if flops and not other:
            gates[name] = flops
    return gates


def gate_held_in_reset(line, history, gates, top):
    """Whether a violation is at a clock gate whose flops are all held in reset until it has settled.

    A gate's latch that misses its setup or hold may pass a short or a missing
    pulse, and settles while the clock is high. If every flop behind the gate
    has RESET_B low from RESET_MARGIN_NS before the violation to GATE_SETTLE_NS
    after its reference event, one period of the 100 MHz grade, no flop takes
    that pulse.
    """
    found = VIOLATION.match(line)
    if not found or not history or found.group(2) not in DATA_CHECKS:
        return False
    prefix = f"{top}.dut."
    if not found.group(3).startswith(prefix):
        return False
    flops = gates.get(found.group(3)[len(prefix):])
    if not flops:
        return False
    first, last = sorted((float(found.group(1)), float(found.group(4))))
    first -= RESET_MARGIN_NS
    last += GATE_SETTLE_NS
    for flop in flops:
        changes = history.get(prefix + flop)
        if changes is None:
            return False
        before = [value for time_ns, value in changes if time_ns < first]
        if not before or before[-1] != "0" or any(first <= time_ns <= last for time_ns, _ in changes):
            return False
    return True

#!/usr/bin/env python3
# Test vector generator

import argparse
import copy
import filecmp
import json
import math
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import plb_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
OUTPUT_SUFFIXES = ("_regs.txt", "_regs.hex", "_dac.hex", "_rx.hex", "_clean.hex", "_summary.txt")
RUN_WRITES_SUFFIX = "_writes.txt"
SCALES_SUFFIX = "_scales.hex"
COEFFICIENTS_SUFFIX = "_coefficients.txt"
# Last updating samples modelled around the sample at which RX_RESET is written
RESET_SPAN = (-24, 8)
SCENARIO_KEYS = {"samples", "regs", "echo", "canceller_latency"}
OPTIONAL_KEYS = {"description", "run_writes", "residual_after", "residual_within", "rx_reset"}

# States of the stated case kept after a write, so that another case can
# stop once it meets one; a case that never does runs to the end.
MEET_WITHIN = 4096
ECHO_KEYS = {"delay_samples", "taps", "noise_seed", "noise_amp"}

# Where the testbench puts the last spi_sclk edge of a write during the run: half a cycle ahead
# of the clk edge that launches the Q word or the I word of a sample, or inside the synchronizer's
# window ahead of an I word, where the write is in force from the stated sample or the one after it
PLACEMENTS = ("q_word", "i_word", "window")


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def load_scenario(path):
    scenario = json.loads(path.read_text())
    missing = SCENARIO_KEYS - scenario.keys()
    unknown = scenario.keys() - SCENARIO_KEYS - OPTIONAL_KEYS
    if missing or unknown:
        raise model.ModelError(f"{path.name}: missing keys {sorted(missing)}, unknown keys {sorted(unknown)}")
    echo = scenario["echo"]
    if echo.keys() != ECHO_KEYS:
        raise model.ModelError(f"{path.name}: echo needs exactly {sorted(ECHO_KEYS)}")
    scenario["regs"] = [(number(address), number(data) & 0xFFFFFFFF) for address, data in scenario["regs"]]
    for address, _ in scenario["regs"]:
        if not 0 <= address <= 0xFFFF:
            raise model.ModelError(f"{path.name}: address {address:#x} is wider than 16 bits")
    echo["taps"] = [(number(re), number(im)) for re, im in echo["taps"]]
    for tap in echo["taps"]:
        if any(not -(1 << 17) <= part < (1 << 17) for part in tap):
            raise model.ModelError(f"{path.name}: echo tap {tap} is not an 18-bit value")
    if not 0 <= echo["noise_amp"] <= 2047:
        raise model.ModelError(f"{path.name}: noise_amp must lie in 0 to 2047")
    if echo["noise_seed"] % 0x10000 == 0:
        raise model.ModelError(f"{path.name}: noise_seed must be nonzero in its low 16 bits")
    writes = []
    for entry in scenario.get("run_writes", []):
        if len(entry) not in (3, 4) or (len(entry) == 4 and entry[3] not in PLACEMENTS):
            raise model.ModelError(f"{path.name}: a run write is [sample, address, data] with one of"
                                   f" {', '.join(PLACEMENTS)} after it, not {entry}")
        placement = entry[3] if len(entry) == 4 else PLACEMENTS[0]
        writes.append((number(entry[0]), number(entry[1]), number(entry[2]) & 0xFFFFFFFF, placement))
    for sample, address, _, placement in writes:
        if not 0 < sample < scenario["samples"]:
            raise model.ModelError(f"{path.name}: a write at sample {sample} lies outside the run")
        if placement == "window" and (message_word(address) or address == model.CONTROL):
            raise model.ModelError(f"{path.name}: a write of {address:04X} in the window is not modelled")
    if writes != sorted(writes):
        raise model.ModelError(f"{path.name}: run_writes must be in order of their samples")
    if writes and any(tap != (0, 0) for tap in echo["taps"]):
        raise model.ModelError(f"{path.name}: a scenario with writes during the run takes no echo")
    scenario["run_writes"] = writes
    if "rx_reset" in scenario:
        points = [number(point) for point in scenario["rx_reset"]]
        if len(points) != 5 or points != sorted(points) or points[-1] >= scenario["samples"]:
            raise model.ModelError(f"{path.name}: rx_reset needs five samples in order within the run: read before,"
                                   " reset, restart, adapt again, read after")
        scenario["rx_reset"] = points
    if ("residual_after" in scenario) != ("residual_within" in scenario):
        raise model.ModelError(f"{path.name}: residual_after and residual_within go together")
    return scenario


# Apply the writes up to the one that sets RUN
def configure(scenario, name):
    registers = model.Registers()
    writes = scenario["regs"]
    for position, (address, data) in enumerate(writes):
        registers.write(address, data)
        if address == 0x0001 and registers.run:
            if position != len(writes) - 1:
                raise model.ModelError(f"{name}: writes after the one that sets RUN are not modelled")
            return registers
    raise model.ModelError(f"{name}: no write sets RUN")


class Noise:
    """Galois LFSR x^16 + x^14 + x^13 + x^11 + 1, stepped 16 times a draw."""

    def __init__(self, seed, amplitude):
        self.state = seed & 0xFFFF
        self.amplitude = amplitude

    def draw(self):
        for _ in range(16):
            low = self.state & 1
            self.state >>= 1
            if low:
                self.state ^= 0xB400
        return self.state % (2 * self.amplitude + 1) - self.amplitude


def receive(transmitted, echo):
    noise = Noise(echo["noise_seed"], echo["noise_amp"])
    delay = echo["delay_samples"]
    received = []
    for k in range(len(transmitted)):
        sum_i = 0
        sum_q = 0
        for i, (h_i, h_q) in enumerate(echo["taps"]):
            j = k - delay - i
            if j < 0 or (h_i, h_q) == (0, 0):
                continue
            x_i, x_q = transmitted[j]
            sum_i += h_i * x_i - h_q * x_q
            sum_q += h_i * x_q + h_q * x_i
        noise_i = noise.draw()
        noise_q = noise.draw()
        received.append((model.saturate((sum_i >> 16) + noise_i, 12),
                         model.saturate((sum_q >> 16) + noise_q, 12)))
    return received


def cancel(registers, transmitted, received, latency):
    canceller = model.Canceller(registers.cancel_enable, registers.adapt, registers.mu_shift,
                                registers.coefficients)
    pairing = registers.delay + latency

    # Start where the first transmit sample reaches the tap line. With a
    # negative pairing the chip already adapts on the zero receive samples
    # that come before receive sample 0.
    first = min(0, pairing)
    cleaned = []
    for k in range(first, len(received)):
        sample = received[k] if k >= 0 else (0, 0)
        index = k - pairing
        reference = transmitted[index] if index >= 0 else (0, 0)
        output = canceller.step(sample, reference)
        if k >= 0:
            cleaned.append(output)
    return cleaned, canceller


# Samples a coefficient read needs, at 8 MHz with six words in one burst
# and a clk of 8 ns, where the 28.2 us frame spans 1,760 samples
READ_SAMPLES = 1800


def reset_cases(name, registers, transmitted, received, latency, points):
    """Coefficients around an RX_RESET during adaptation, for each last updating sample.

    Returns the coefficients at the read before the reset, and for each sample m of the span
    (m, coefficients right after the reset, coefficients at the read after the FIFO has refilled
    and adapted again). The receive samples after m up to the restart never reach the canceller,
    it runs with ADAPT off from the restart, and ADAPT is set again at the adapt sample.
    """
    read_before, reset, restart, adapt, read_after = points

    # The reads and the restart must fall where the transmit samples are 0, so that
    # the coefficients hold whatever the exact timing of the host's frames.
    quiet = [(read_before - 3, read_before + READ_SAMPLES), (restart - 3, adapt + 3),
             (read_after - 3, read_after + READ_SAMPLES)]
    for low, high in quiet:
        if any(sample != (0, 0) for sample in transmitted[low:high]):
            raise model.ModelError(f"{name}: transmit samples between {low} and {high} are not all 0")

    pairing = registers.delay + latency
    first = min(0, pairing)

    def feed(canceller, low, high):
        for k in range(low, high):
            sample = received[k] if k >= 0 else (0, 0)
            index = k - pairing
            canceller.step(sample, transmitted[index] if index >= 0 else (0, 0))

    canceller = model.Canceller(registers.cancel_enable, registers.adapt, registers.mu_shift,
                                registers.coefficients)
    feed(canceller, first, read_before)
    ahead = copy.deepcopy(canceller)
    ahead.settle()
    before = [part for weight in ahead.weights for part in weight]
    low = reset + RESET_SPAN[0]
    feed(canceller, read_before, low)
    cases = []
    for last in range(low, reset + RESET_SPAN[1] + 1):
        feed(canceller, last, last + 1)
        other = copy.deepcopy(canceller)
        other.settle()
        after_reset = [part for weight in other.weights for part in weight]
        other.adapt = 0
        feed(other, restart, adapt)
        other.adapt = registers.adapt
        feed(other, adapt, read_after)
        other.settle()
        cases.append((last, after_reset, [part for weight in other.weights for part in weight]))
    return before, cases


def message_word(address):
    return model.MESSAGE_WINDOW <= address < model.MESSAGE_WINDOW + 0x100 * model.CHANNELS


def write_cases(sample, address, placement):
    """Each way in which the chip may take a write during the run: (sample, early).

    Outside the window the bench ends the write's frame where the interface allows the stated
    sample alone, so only a message word read in the sample after it leaves a choice.
    """
    if placement == "window":
        return [(sample, False), (sample + 1, False)]
    if message_word(address):
        return [(sample, False), (sample, True)]
    return [(sample, False)]


def transmit(registers, samples, writes):
    """Transmit samples with the writes at their stated samples, and with each other case of each write.

    Returns the samples of the stated cases, the combiner's sums before scaling
    of each of them, the transmitter, and for each write the first and last sample
    that its cases change, the distinct runs of samples over that span, the stated
    case first, each with the cases that give it, and the code word switches of
    each channel up to the write.
    """
    starts = {min(case[0] for case in write_cases(sample, address, placement))
              for sample, address, _, placement in writes}
    schedule = {}
    for index, (sample, address, data, _) in enumerate(writes):
        schedule.setdefault(sample, []).append((index, address, data, False))

    # stated cases, keeping a copy at the start of each write's cases and the states after it
    transmitter = model.Transmitter(copy.deepcopy(registers))
    copies = {}
    states = {}
    switches = {}
    transmitted = []
    sums = []
    for n in range(samples):
        if n in starts:
            copies[n] = copy.deepcopy(transmitter)
        for index, address, data, early in schedule.get(n, []):
            switches[index] = [channel.word_switches for channel in transmitter.channels]
            transmitter.write(n, address, data, early)
        if any(0 <= n - sample <= MEET_WITHIN for sample, _, _, _ in writes):
            states[n] = transmitter.state(n)
        transmitted.append(transmitter.step(n))
        sums.append(transmitter.combiner.sums)
    transmitter.check_symbol_length()

    spans = []
    for index, (sample, address, data, placement) in enumerate(writes):
        cases = write_cases(sample, address, placement)
        first = min(case[0] for case in cases)
        runs = []
        for case_sample, early in cases:
            other = copy.deepcopy(copies[first])
            moved = {}
            for n, entries in schedule.items():
                for entry in entries:
                    if entry[0] == index:
                        moved.setdefault(case_sample, []).append((index, address, data, early))
                    else:
                        moved.setdefault(n, []).append(entry)
            own = {}
            for n in range(first, samples):
                for _, write_address, write_data, write_early in moved.get(n, []):
                    other.write(n, write_address, write_data, write_early)
                if n > max(sample, case_sample) and n in states and other.state(n) == states[n]:
                    break
                own[n] = other.step(n)
            else:
                other.check_symbol_length()
            runs.append(((case_sample, early), own))

        # the span over which any case differs from the stated one
        changed = [n for _, own in runs for n, value in own.items() if value != transmitted[n]]
        span = dict(sample=sample, address=address, data=data, placement=placement, switches=switches[index],
                    low=None, high=None, runs=[])
        if changed:
            span["low"], span["high"] = min(changed), max(changed)
            distinct = {}
            for case, own in runs:
                values = tuple(own.get(n, transmitted[n]) for n in range(span["low"], span["high"] + 1))
                distinct.setdefault(values, []).append(case)
            span["runs"] = [(cases, values) for values, cases in distinct.items()]
            if len(span["runs"]) > 64:
                raise model.ModelError(f"the write at sample {sample} has {len(span['runs'])} cases, above 64")
        spans.append(span)

    # spans of different writes must not overlap
    changing = [span for span in spans if span["low"] is not None]
    for earlier, later in zip(changing, changing[1:]):
        if later["low"] <= earlier["high"]:
            raise model.ModelError(f"the writes at samples {earlier['sample']} and {later['sample']}"
                                   " change the same samples")
    return transmitted, sums, transmitter, spans


def settled_from(cleaned, within):
    """First sample from which every cleaned sample lies within the given LSBs."""
    first = 0
    for n, (i, q) in enumerate(cleaned):
        if max(abs(i), abs(q)) > within:
            first = n + 1
    return first


def check_residual(name, scenario, cleaned):
    if "residual_after" not in scenario:
        return []
    after = scenario["residual_after"]
    within = scenario["residual_within"]
    settled = settled_from(cleaned, within)
    if settled > after:
        raise model.ModelError(f"{name}: cleaned samples exceed +/-{within} LSB up to sample {settled - 1},"
                               f" past residual_after {after}")
    return [f"residual: every cleaned sample from sample {after} on lies within +/-{within} LSB"
            f" (from sample {settled} on in the model)"]


def power_db(samples):
    samples = [sample for sample in samples if sample is not None]
    if not samples:
        return "n/a"
    power = sum(i * i + q * q for i, q in samples) / len(samples)
    return f"{10 * math.log10(power):.1f} dB" if power > 0 else "zero"


def sample_word(sample):
    if sample is None:
        return "XXXXXX"
    i, q = sample
    return f"{((i & 0xFFF) << 12) | (q & 0xFFF):06X}"


def summary_lines(name, scenario, registers, transmitter, transmitted, received, cleaned, canceller):
    samples = len(transmitted)
    quarter = max(1, samples // 4)
    first = next((n for n, sample in enumerate(transmitted) if sample != (0, 0)), None)
    lines = [f"scenario {name}: {samples} samples"]
    if "description" in scenario:
        lines.append(scenario["description"])
    lines += [
        f"first nonzero transmit sample: {first}",
        f"transmit samples with saturation: {transmitter.combiner.saturations}",
        f"ramp entries read: {' '.join(str(index) for index in sorted(transmitter.combiner.ramp_reads))}",
        f"canceller pairing: tx(k - {registers.delay + scenario['canceller_latency']}),"
        f" enable {registers.cancel_enable}, adapt {registers.adapt}, mu_shift {registers.mu_shift}",
        "power in LSB^2 (dB), first quarter / last quarter:",
        f"  transmit {power_db(transmitted[:quarter])} / {power_db(transmitted[-quarter:])}",
        f"  receive  {power_db(received[:quarter])} / {power_db(received[-quarter:])}",
        f"  cleaned  {power_db(cleaned[:quarter])} / {power_db(cleaned[-quarter:])}",
        f"cleaned samples with saturation: {canceller.clean_saturations}",
        f"coefficient saturations: {canceller.coefficient_saturations}",
        "final coefficients (re, im): " + " ".join(f"({w_i}, {w_q})" for w_i, w_q in canceller.weights),
        f"loop correction: {registers.loop_integ}",
    ]
    for k, channel in enumerate(transmitter.channels):
        settings = channel.settings
        if not settings.enable:
            continue
        source = "memory" if settings.code_source else "Gold"
        symbols = len(transmitter.symbol_starts[k]) if settings.message_enable else 0
        lines.append(f"channel {k}: {source} code, {channel.chips} chips, {channel.epochs} epochs,"
                     f" {symbols} symbols, {transmitter.pulse_starts[k]} pulses,"
                     f" CARRIER_DELTA {settings.carrier_delta}, CODE_DELTA {settings.code_delta}")
        if channel.open_samples:
            lines.append(f"channel {k}: {channel.open_samples} samples whose table entry depends on when a changed"
                         " increment reaches its delta")
    return lines


def case_text(cases, address):
    if message_word(address):
        return " or ".join("used by a read in the sample after it" if early else "not used by a read in the sample after it"
                           for _, early in sorted(cases, key=lambda case: case[1]))
    ranges = []
    for sample in sorted(sample for sample, _ in cases):
        if ranges and sample == ranges[-1][1] + 1:
            ranges[-1][1] = sample
        else:
            ranges.append([sample, sample])
    return "in force from sample " + ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in ranges)


def write_lines(spans, transmitter):
    lines = []
    for span in spans:
        text = f"write during the run at sample {span['sample']}: {span['address']:04X} {span['data']:08X}"
        if len(write_cases(span["sample"], span["address"], span["placement"])) == 1:
            lines.append(text + f", in force from sample {span['sample']}")
        elif span["low"] is None:
            lines.append(text + ", no sample changes with its timing")
        else:
            lines.append(text + f", {len(span['runs'])} cases over samples {span['low']} to {span['high']}")
        for number, (cases, _) in enumerate(span["runs"]):
            lines.append(f"  case {number}: {case_text(cases, span['address'])}")
        for k, channel in enumerate(transmitter.channels):
            if channel.settings.enable and channel.settings.code_source:
                lines.append(f"  channel {k}: {channel.word_switches - span['switches'][k]} code word switches"
                             " from the write to the end")
    return lines


def scale_lines(sums):
    """The sample at each DAC_SCALE from 0 to 3, for telling which scale a word came from."""
    lines = []
    for total in sums:
        if total is None:
            lines.append(" ".join(["XXXXXX"] * 4))
            continue
        lines.append(" ".join(sample_word((model.scale_word(total[0], scale), model.scale_word(total[1], scale)))
                              for scale in range(4)))
    return lines


def dac_lines(transmitted, spans):
    lines = [sample_word(sample) for sample in transmitted]
    for span in spans:
        if span["low"] is None:
            continue
        for n in range(span["low"], span["high"] + 1):
            lines[n] = " ".join(sample_word(values[n - span["low"]]) for _, values in span["runs"])
    return lines


def generate(path, folder):
    name = path.stem
    scenario = load_scenario(path)
    registers = configure(scenario, name)
    writes = scenario["run_writes"]
    if writes and registers.cancel_enable:
        raise model.ModelError(f"{name}: a scenario with writes during the run takes no canceller")

    # Run the transmitter on past the last sample, because a negative pairing
    # reads transmit samples ahead of the receive sample.
    lookahead = max(0, -scenario["canceller_latency"], READ_SAMPLES if "rx_reset" in scenario else 0)
    transmitted, sums, transmitter, spans = transmit(registers, scenario["samples"] + lookahead, writes)
    received = receive(transmitted[:scenario["samples"]], scenario["echo"])
    cleaned, canceller = cancel(registers, transmitted, received, scenario["canceller_latency"])
    ahead = transmitted
    transmitted = transmitted[:scenario["samples"]]
    for span in spans:
        if span["high"] is not None and span["high"] >= scenario["samples"]:
            span["high"] = scenario["samples"] - 1
            span["runs"] = [(cases, values[:span["high"] - span["low"] + 1]) for cases, values in span["runs"]]

    header = f"// generated by model/gen_vectors.py from {path.name}"
    files = {
        "_regs.txt": [f"{address:04X} {data:08X}" for address, data in scenario["regs"]],
        "_regs.hex": [f"{address:04X}{data:08X}" for address, data in scenario["regs"]],
        "_dac.hex": dac_lines(transmitted, spans),
        "_rx.hex": [sample_word(sample) for sample in received],
        "_clean.hex": [sample_word(sample) for sample in cleaned],
        "_summary.txt": summary_lines(name, scenario, registers, transmitter, transmitted, received,
                                      cleaned, canceller) + check_residual(name, scenario, cleaned)
                        + write_lines(spans, transmitter),
    }
    if writes:
        files[RUN_WRITES_SUFFIX] = [f"{sample} {address:04X} {data:08X} {placement}"
                                    for sample, address, data, placement in writes]
    if any(address == model.CONTROL for _, address, _, _ in writes):
        files[SCALES_SUFFIX] = scale_lines(sums[:scenario["samples"]])
    if "rx_reset" in scenario:
        before, cases = reset_cases(name, registers, ahead, received, scenario["canceller_latency"],
                                    scenario["rx_reset"])
        files[COEFFICIENTS_SUFFIX] = ["before " + " ".join(str(part) for part in before)]
        files[COEFFICIENTS_SUFFIX] += [f"{last} " + " ".join(str(part) for part in after_reset + final)
                                       for last, after_reset, final in cases]
    for suffix, lines in files.items():
        (folder / f"{name}{suffix}").write_text("\n".join([header] + lines) + "\n")
    return files["_summary.txt"]


def check(paths):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for path in paths:
            generate(path, scratch)
            suffixes = OUTPUT_SUFFIXES
            for suffix in (RUN_WRITES_SUFFIX, COEFFICIENTS_SUFFIX, SCALES_SUFFIX):
                if (scratch / f"{path.stem}{suffix}").exists():
                    suffixes += (suffix,)
                elif (CASES / f"{path.stem}{suffix}").exists():
                    print(f"STALE {path.stem}{suffix}")
                    failures += 1
            for suffix in suffixes:
                name = f"{path.stem}{suffix}"
                committed = CASES / name
                if not committed.exists():
                    print(f"MISSING {name}")
                    failures += 1
                elif not filecmp.cmp(scratch / name, committed, shallow=False):
                    print(f"DIFFERS {name}")
                    failures += 1
            print(f"checked {path.stem}")

    # look for outputs left behind by a removed scenario
    for output in sorted(CASES.iterdir()):
        for suffix in OUTPUT_SUFFIXES + (RUN_WRITES_SUFFIX, COEFFICIENTS_SUFFIX, SCALES_SUFFIX):
            stem = output.name[:-len(suffix)]
            if output.name.endswith(suffix) and not (CASES / f"{stem}.json").exists():
                print(f"STALE {output.name}")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of one or more scenarios.")
    parser.add_argument("scenarios", nargs="*", type=Path, help="scenario JSON files")
    parser.add_argument("--all", action="store_true", help="every scenario in tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the committed files")
    arguments = parser.parse_args()

    paths = list(arguments.scenarios)
    if arguments.all or (arguments.check and not paths):
        paths = sorted(CASES.glob("*.json"))
    if not paths:
        parser.error("name a scenario or give --all")

    try:
        if arguments.check:
            failures = check(paths)
            print(f"{len(paths)} scenarios checked, {failures} files differ or are missing")
            return 1 if failures else 0
        for path in paths:
            summary = generate(path, path.resolve().parent)
            print(f"wrote {path.stem}: {summary[0].split(': ', 1)[1]}")
    except model.ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Reference model self-checks

import copy
import math
import random

import pytest

import plb_model as model

# First ten chips of GPS C/A codes, in octal, with their G2 taps (IS-GPS-200, table 3-Ia)
CA_FIRST_CHIPS = {
    1: ((2, 6), 0o1440),
    2: ((3, 7), 0o1620),
    3: ((4, 8), 0o1710),
    4: ((5, 9), 0o1744),
    5: ((1, 9), 0o1133),
    6: ((2, 10), 0o1455),
}


def chips_to_int(chips):
    value = 0
    for chip in chips:
        value = (value << 1) | chip
    return value


def test_gold_prn1_first_chips():
    chips = model.GoldCode(2, 6).sequence(10)
    assert "".join(map(str, chips)) == "1100100000"


@pytest.mark.parametrize("prn", sorted(CA_FIRST_CHIPS))
def test_gold_ca_first_chips(prn):
    taps, octal = CA_FIRST_CHIPS[prn]
    assert chips_to_int(model.GoldCode(*taps).sequence(10)) == octal


def test_gold_correlation_is_three_valued():
    first = [1 - 2 * chip for chip in model.GoldCode(2, 6).sequence(1023)]
    second = [1 - 2 * chip for chip in model.GoldCode(3, 7).sequence(1023)]
    allowed = {-1, -65, 63}
    for shift in range(1, 1023):
        rotated = first[shift:] + first[:shift]
        assert sum(a * b for a, b in zip(first, rotated)) in allowed
        assert sum(a * b for a, b in zip(second, rotated)) in allowed


def test_g1_is_maximal_length():
    code = model.GoldCode(2, 6)
    ones = 0
    for step in range(1, 1024):
        ones += model.GoldCode.stage(code.g1, 10)
        code.shift()
        if code.g1 == 0x3FF:
            break
    assert step == 1023
    assert ones == 512


def test_encoder_impulse_response():
    message = [1] + [0] * 9
    pairs = [model.encode_pair(lambda t: message[t], t) for t in range(7)]

    # the generators read with the newest bit first: 171 = 1111001, 133 = 1011011
    assert [first for first, _ in pairs] == [1, 1, 1, 1, 0, 0, 1]
    assert [second for _, second in pairs] == [1, 0, 1, 1, 0, 1, 1]


def test_encoder_is_linear():
    generator = random.Random(7)
    first = [generator.randrange(2) for _ in range(200)]
    second = [generator.randrange(2) for _ in range(200)]
    combined = [a ^ b for a, b in zip(first, second)]
    for t in range(200):
        a = model.encode_pair(lambda k: first[k], t)
        b = model.encode_pair(lambda k: second[k], t)
        c = model.encode_pair(lambda k: combined[k], t)
        assert c == (a[0] ^ b[0], a[1] ^ b[1])


def test_interleaver_is_a_bijection_per_block():
    for block in range(3):
        indices = [model.interleave(i) for i in range(256 * block, 256 * (block + 1))]
        assert sorted(indices) == list(range(256 * block, 256 * (block + 1)))


def test_interleaver_is_a_transpose():
    # A square block interleaver is its own inverse.
    for i in range(512):
        assert model.interleave(model.interleave(i)) == i
    assert [model.interleave(i) for i in range(4)] == [0, 16, 32, 48]


def test_interleaver_block_packing():
    symbols = [0] * 256
    symbols[0] = symbols[33] = symbols[255] = 1
    assert model.interleaver_block_words(symbols) == [1, 2, 0, 0, 0, 0, 0, 0x80000000]


def test_sine_table_against_full_wave():
    for p in range(256):
        expected = math.floor(511 * math.sin(2 * math.pi * (p + 0.5) / 256) + 0.5)
        assert model.sine(p) == expected


def test_sine_table_symmetry():
    for p in range(256):
        assert model.sine(p) == -model.sine((p + 128) % 256)
        assert model.sine(p) == model.sine((127 - p) % 256)
        assert model.cosine(p) == model.sine((p + 64) % 256)
        assert abs(math.hypot(model.sine(p), model.cosine(p)) - 511) < 1
    assert max(model.sine(p) for p in range(256)) == 511
    assert min(abs(model.sine(p)) for p in range(256)) == 6


def echo_run(taps, samples, mu_shift, seed=3):
    generator = random.Random(seed)
    transmitted = [(generator.randint(-1500, 1500), generator.randint(-1500, 1500)) for _ in range(samples)]
    canceller = model.Canceller(True, True, mu_shift)
    received = []
    cleaned = []
    for n in range(samples):
        sum_i = 0
        sum_q = 0
        for j, (h_i, h_q) in enumerate(taps):
            if n - j >= 0:
                x_i, x_q = transmitted[n - j]
                sum_i += h_i * x_i - h_q * x_q
                sum_q += h_i * x_q + h_q * x_i
        sample = (model.saturate((sum_i >> 16) + generator.randint(-2, 2), 12),
                  model.saturate((sum_q >> 16) + generator.randint(-2, 2), 12))
        received.append(sample)
        cleaned.append(canceller.step(sample, transmitted[n]))
    return received, cleaned, canceller


def power(samples):
    return sum(i * i + q * q for i, q in samples) / len(samples)


def test_lms_converges_on_synthetic_echo():
    taps = [(26214, 15000), (-9000, 6000), (0, -3277), (2000, 1000)][:model.CANCEL_TAPS]
    received, cleaned, canceller = echo_run(taps, 4000, mu_shift=4)
    assert 10 * math.log10(power(received[-500:]) / power(cleaned[-500:])) > 30
    for (w_i, w_q), (h_i, h_q) in zip(canceller.weights, taps):
        assert abs(w_i - h_i) < 300 and abs(w_q - h_q) < 300


def test_lms_update_delay_is_three_samples():
    canceller = model.Canceller(True, True, 0)
    outputs = [canceller.step((5, -5), (1000, 0)) for _ in range(4)]

    # error signs (+, -) move w0 by (1000, -1000), which first shapes the replica at sample 3
    assert outputs[:3] == [(5, -5)] * 3
    assert outputs[3] == (5 - (1000000 >> 16), -5 + (1000000 >> 16) + 1)


def test_lms_coefficient_saturates():
    canceller = model.Canceller(True, True, 0, coefficients=[(131000, 0)])
    canceller.step((2047, 0), (1000, 0))
    for _ in range(3):
        canceller.step((0, 0), (0, 0))
    assert canceller.weights[0] == [131071, 1000]
    assert canceller.coefficient_saturations == 1


# Steps of one tap for x = (-1500, -400), worked out by hand: with error signs (s_I, s_Q) and
# s = s_I * s_Q, (s_I * ((x_I + s * x_Q) >>> m), s_Q * ((x_I - s * x_Q) >>> m))
HAND_STEPS = {
    (1, 1): {0: (-1900, -1100), 5: (-60, -35), 13: (-1, -1)},
    (-1, -1): {0: (1900, 1100), 5: (60, 35), 13: (1, 1)},
    (1, -1): {0: (-1100, 1900), 5: (-35, 60), 13: (-1, 1)},
    (-1, 1): {0: (1100, -1900), 5: (35, -60), 13: (1, -1)},
}


@pytest.mark.parametrize("signs", sorted(HAND_STEPS))
@pytest.mark.parametrize("mu_shift", [0, 5, 13])
def test_lms_step_by_hand(signs, mu_shift):
    canceller = model.Canceller(True, True, mu_shift, taps=1)
    canceller.step((7 * signs[0], 7 * signs[1]), (-1500, -400))
    assert list(canceller.pending) == [[HAND_STEPS[signs][mu_shift]]]


def test_lms_step_positive_at_large_shift():
    # x = (1000, -300) gives sums of 700 and 1300, which shift to 0 from 11 on
    canceller = model.Canceller(True, True, 13, taps=1)
    canceller.line = [(1000, -300)]
    assert canceller.update(5, 5) == [(0, 0)]
    assert canceller.update(-5, -5) == [(0, 0)]
    canceller.mu_shift = 5
    assert canceller.update(5, -5) == [(40, -21)]


def test_lms_step_is_odd_in_the_error():
    generator = random.Random(11)
    for _ in range(2000):
        canceller = model.Canceller(True, True, generator.randrange(16))
        canceller.line = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in canceller.line]
        error = (generator.choice([-1, 1]) * generator.randint(1, 2047),
                 generator.choice([-1, 1]) * generator.randint(1, 2047))
        forward = canceller.update(*error)
        backward = canceller.update(-error[0], -error[1])
        assert backward == [(-a, -b) for a, b in forward]


def test_lms_step_resolution():
    generator = random.Random(5)
    for mu_shift in range(16):
        canceller = model.Canceller(True, True, mu_shift)
        largest = 0
        for _ in range(500):
            canceller.line = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in canceller.line]
            steps = canceller.update(generator.randint(-9, 9), generator.randint(-9, 9))
            largest = max(largest, max(abs(part) for step in steps for part in step))
        assert largest <= (1 << (12 - mu_shift) if mu_shift < 12 else 1)
        assert largest >= 1


@pytest.mark.parametrize("mu_shift", [4, 13])
@pytest.mark.parametrize("sign", [1, -1])
def test_lms_learns_either_sign(mu_shift, sign):
    # 2048 LSBs take at least 2048 samples at MU_SHIFT 13, and about two a LSB
    taps = [(sign * 2048, 0)]
    received, cleaned, canceller = echo_run(taps, 6000, mu_shift)
    step = 1 << max(0, 12 - mu_shift)
    assert abs(canceller.weights[0][0] - sign * 2048) < 2 * step + 64
    assert abs(canceller.weights[0][1]) < 2 * step + 64
    assert 10 * math.log10(power(received[-500:]) / power(cleaned[-500:])) > 10


def test_lms_large_shift_needs_a_sample_a_lsb():
    _, _, canceller = echo_run([(2048, 0)], 2047, 13)
    assert 0 < canceller.weights[0][0] < 2048


def test_memory_code_bit_order():
    registers = model.Registers()
    for word in range(1024):
        registers.write(model.CODE_WINDOW + word, 0)
    registers.write(model.CODE_WINDOW + 320, 0x80000001)
    registers.write(model.RAMP_WINDOW, 0x10000 | 4096)
    for offset, value in ((0x0, 0b0111), (0x3, 1 << 31), (0x4, 64), (0x8, 255)):
        registers.write(model.CHANNEL_BASE + offset, value)
    transmitted = model.Transmitter(registers).run(128)

    # chip c lasts two samples, so chips 0 and 31 give negative I
    negative = [n // 2 for n in range(128) if transmitted[n][0] < 0]
    assert negative == [0, 0, 31, 31]


def steady_pulses(first, count, second=10000, width=100):
    return [(first + index * second, width) for index in range(count)]


def discipline(**settings):
    defaults = dict(sec_cycles=10000, min_width=50, window=100, out_width=1000, epoch_cycles=1000,
                    kp_shift=4, ki_shift=2, loop_enable=True)
    defaults.update(settings)
    return model.DisciplineLoop(**defaults)


def test_discipline_locks_on_second_pulse():
    loop = discipline()
    events = loop.run(steady_pulses(500, 3), epochs=range(0, 40000, 1000))
    assert [event["kind"] for event in events] == ["candidate", "accepted", "accepted"]
    assert loop.state == model.LOCKED

    # the rising edge is 500 cycles after an epoch, so the error is 500 - 1000
    assert loop.error == -500
    assert loop.integ == 2 * (500 << 2)
    assert loop.corr == loop.integ + (500 << 4)


def test_discipline_short_pulse_and_holdover():
    loop = discipline()
    pulses = steady_pulses(500, 2) + [(20500, 10)]
    loop.run(pulses, epochs=[0], end=40000)
    assert {"PPS_SHORT", "PPS_MISSING", "HOLDOVER"} <= loop.flags
    assert loop.state == model.HOLDOVER
    assert loop.corr == loop.integ
    assert loop.expected == 10500 + 3 * 10000
    assert [event["kind"] for event in loop.events].count("missing") == 2


def test_discipline_reacquires_after_step():
    loop = discipline()
    pulses = steady_pulses(500, 3) + steady_pulses(23500, 3)
    events = loop.run(pulses, epochs=[0])
    kinds = [event["kind"] for event in events]
    assert kinds == ["candidate", "accepted", "accepted", "rejected", "missing", "accepted", "accepted"]
    assert loop.reject_count == 1
    assert loop.state == model.LOCKED and "HOLDOVER" not in loop.flags
    assert loop.expected == 43500 + 10000


def test_pps_out_follows_accepted_pulses():
    loop = discipline()
    loop.run(steady_pulses(500, 2), epochs=[0])
    assert loop.pps_out_intervals(30000) == [(10549, 11500), (20500, 21500)]


def test_discipline_holds_while_stopped():
    # locked at the second pulse, stopped from cycle 30000, started again at cycle 60200
    loop = discipline()
    epochs = list(range(0, 30000, 1000)) + list(range(60700, 90000, 1000))
    runs = [(0, 30000), (60200, 90000)]
    loop.run(steady_pulses(500, 3), epochs=epochs, runs=runs)
    held = (loop.integ, loop.corr, loop.error)
    assert loop.integ != 0

    # pulses with RUN at 0, and the one before the first epoch of the new run, change nothing
    loop.run(steady_pulses(30500, 4), epochs=epochs, runs=runs)
    assert loop.state == model.LOCKED
    assert (loop.integ, loop.corr, loop.error) == held
    assert [event["updated"] for event in loop.events if event["kind"] == "accepted"] == [True] * 2 + [False] * 4

    # the next pulse comes 800 cycles after the epoch at 69700 and updates as usual
    integ = loop.integ
    loop.run([(70500, 100)], epochs=epochs, runs=runs)
    assert loop.error == -200
    assert loop.integ == integ + (200 << 2)
    assert loop.corr == loop.integ + (200 << 4)


def test_discipline_holds_until_new_reference_epoch():
    # locked on channel 0 with epochs every 1000 cycles; REF_CH moves at cycle 30200 to a channel
    # whose epochs start at 30700, so the pulse at 30500 finds none and the one at 40500 takes 40200
    loop = discipline()
    epochs = range(0, 60000, 1000)
    other = range(30700, 60000, 500)
    switches = [(30200, other)]
    loop.run(steady_pulses(500, 3), epochs=epochs, switches=switches)
    held = (loop.integ, loop.corr, loop.error)
    assert loop.error == -500

    loop.run([(30500, 100)], epochs=epochs, switches=switches)
    assert (loop.integ, loop.corr, loop.error) == held
    assert loop.events[-1]["updated"] is False

    # 40500 is 300 cycles after the epoch at 40200, while channel 0 would give 500 - 1000
    integ = loop.integ
    loop.run([(40500, 100)], epochs=epochs, switches=switches)
    assert loop.error == 300
    assert loop.integ == integ - (300 << 2)
    assert loop.corr == loop.integ - (300 << 4)


def test_delta_scaling():
    assert model.frequency_deltas(1 << 30, 1 << 20) == 1 << 10
    assert model.frequency_deltas(1 << 29, 1 << 20) == 1 << 9
    assert model.frequency_deltas(3, -1) == -1


def test_deltas_follow_integ_writes():
    registers = model.Registers()
    registers.write(model.CHANNEL_BASE + 0x3, 1 << 30)
    registers.write(model.CHANNEL_BASE + 0x10 + 0x1, 0xFFFFFFFF)
    registers.write(0x000F, 1 << 20)
    loop = model.DisciplineLoop.from_registers(registers)
    assert loop.corr == 1 << 20
    assert loop.deltas[1] == 1 << 10
    assert loop.deltas[2] == (0xFFFFFFFF << 20) >> 40

    # with the loop acquiring, a written integral is the correction
    loop.write_integ(0, -(1 << 21))
    assert loop.corr == -(1 << 21)
    assert loop.deltas[1] == -(1 << 11)


# Writes during a run

def channel_registers(offset_values, channel=0, code_words=(), message_words=()):
    registers = model.Registers()
    registers.write(model.RAMP_WINDOW, 0x1000)
    registers.write(model.RAMP_WINDOW + 255, 0xFFFF)
    for word, value in code_words:
        registers.write(model.CODE_WINDOW + 0x400 * channel + word, value)
    for word, value in message_words:
        registers.write(model.MESSAGE_WINDOW + 0x100 * channel + word, value)
    for offset, value in offset_values:
        registers.write(model.CHANNEL_BASE + 0x10 * channel + offset, value)
    return registers


def test_increment_written_under_a_correction():
    # carrier and code on channel 0 with a correction of about -1.8e-3
    registers = channel_registers([(0x1, 0x0E147AE1), (0x3, 1 << 30), (0x4, 1023), (0x8, 255), (0x9, 255),
                                   (0x0, 0x01)])
    registers.write(0x000F, -2000000000)
    transmitter = model.Transmitter(registers)
    transmitter.run(400, [(100, model.CHANNEL_BASE + 0x1, 0x0E1CDAE1)])
    settings = transmitter.channels[0].settings
    assert settings.carrier_delta == model.frequency_deltas(0x0E1CDAE1, -2000000000)

    # a late delta leaves the phase behind by the change, for every sample it may be late
    change = settings.carrier_delta - model.frequency_deltas(0x0E147AE1, -2000000000)
    assert change < 0
    assert transmitter.channels[0].carrier_spread == (0, -change * model.DELTA_LAG)


def test_increment_written_without_a_correction_leaves_no_spread():
    registers = channel_registers([(0x1, 0x0E147AE1), (0x3, 1 << 30), (0x4, 1023), (0x8, 255), (0x9, 255),
                                   (0x0, 0x01)])
    transmitter = model.Transmitter(registers)
    transmitter.run(400, [(100, model.CHANNEL_BASE + 0x1, 0x0E1CDAE1), (200, model.CHANNEL_BASE + 0x3, 0x41000000)])
    channel = transmitter.channels[0]
    assert (channel.carrier_spread, channel.code_spread) == ((0, 0), (0, 0))
    assert (channel.settings.carrier_delta, channel.settings.code_delta) == (0, 0)


def test_code_length_written_below_chip_index():
    # Gold code of 100 chips, a chip every four samples, a carrier with COS > 0
    registers = channel_registers([(0x3, 1 << 30), (0x4, 100), (0x8, 255), (0x9, 255), (0x0, 0x01)])
    write = (80 * 4 + 2, model.CHANNEL_BASE + 0x4, 40)
    transmitted = model.Transmitter(registers).run(1200, [write])

    # chip 80 returns to 0 at its next step, sample 324, then epochs of 40 chips follow
    for start in (324, 324 + 160, 324 + 320):
        chips = "".join("1" if transmitted[start + 4 * c][0] < 0 else "0" for c in range(10))
        assert chips == "1100100000"


def test_code_length_lengthened_during_run():
    # Memory code 0 holding ones in word 6 and zeros elsewhere, 200 chips, written to 310 in word 5
    words = [(word, 0xFFFFFFFF if word == 6 else 0) for word in range(10)]
    registers = channel_registers([(0x3, 1 << 30), (0x4, 200), (0x8, 255), (0x9, 255), (0x0, 0x03)], code_words=words)
    transmitter = model.Transmitter(registers)
    transmitted = transmitter.run(2400, [(4 * 176, model.CHANNEL_BASE + 0x4, 310)])

    # word 6 holds chips 192 to 223, and the epoch now ends after chip 309
    negative = [n for n in range(4 * 182, 2400) if transmitted[n][0] < 0]
    assert negative == list(range(4 * 192, 4 * 224)) + list(range(4 * (310 + 192), 4 * (310 + 224)))
    assert transmitter.channels[0].epochs == 1


def test_memory_select_written_in_last_word():
    # words 0 to 9 hold zeros, words 320 to 329 ones
    words = [(word, 0) for word in range(10)] + [(320 + word, 0xFFFFFFFF) for word in range(10)]
    registers = channel_registers([(0x3, 1 << 30), (0x4, 320), (0x8, 255), (0x9, 255), (0x0, 0x03)], code_words=words)
    n = 4 * 304
    transmitted = model.Transmitter(registers).run(2000, [(n, model.CHANNEL_BASE + 0x0, 0x07)])

    # the chips of samples n to n + 2 are not defined, and every later chip comes from MEM_SEL 1
    assert all(sample[0] > 0 for sample in transmitted[4:n])
    assert transmitted[n:n + 3] == [None, None, None]
    assert all(sample[0] < 0 for sample in transmitted[n + 3:])


def test_unchanged_code_fields_keep_the_code():
    words = [(word, 0x5A5A5A5A) for word in range(10)]
    registers = channel_registers([(0x3, 1 << 30), (0x4, 320), (0x8, 255), (0x9, 255), (0x0, 0x03)], code_words=words)
    transmitted = model.Transmitter(registers).run(600, [(300, model.CHANNEL_BASE + 0x4, 320)])
    assert None not in transmitted


def test_slot_length_written_below_count():
    # two slots of 100 chips a frame, HOP_SEED 1 so that slot 1 pulses in frame 0
    registers = channel_registers([(0x3, 1 << 30), (0x4, 1023), (0x6, 100), (0x7, 1), (0x8, 255), (0x9, 255),
                                   (0x0, 0x21)])
    transmitter = model.Transmitter(registers)
    pulses = []
    for n in range(4 * 160):
        if n == 4 * 60 + 1:
            transmitter.write(n, model.CHANNEL_BASE + 0x6, 30)
        pulses.append(transmitter.channels[0].pulsing())
        transmitter.step(n)

    # slot 1 starts at chip 61, the frame after it holds h = 2 and pulses in slot 0, so the
    # pulse lasts from chip 61 to 120
    chips = [pulses[4 * c] for c in range(160)]
    assert chips == [False] * 61 + [True] * 60 + [False] * 30 + [True] * 9


def test_symbol_epochs_written_below_count():
    # epochs of 16 chips at four samples a chip, symbols of eight epochs, written to 3 in epoch 21
    registers = channel_registers([(0x3, 1 << 30), (0x4, 16), (0x8, 255), (0x9, 255), (0xA, 8), (0xB, 0x0400),
                                   (0x0, 0x11)], message_words=[(word, 0x12345678) for word in range(4)])
    transmitter = model.Transmitter(registers)
    transmitter.run(2000, [(21 * 64 + 32, model.CHANNEL_BASE + 0xA, 3)])
    assert transmitter.symbol_starts[0][:7] == [0, 512, 1024, 22 * 64, 25 * 64, 28 * 64, 31 * 64]


@pytest.mark.parametrize("sample, words", [
    (4096, [4, 5, 6, 7, 8, 0, 1, 2]),
    (200, [4, 5, 6, 0, 1, 2, 0, 1]),
    (256, [4, 5, 6, 0, 1, 2, 0, 1]),
    (257, [4, 5, 6, 7, 0, 1, 2, 0]),
])
def test_message_words_written_below_count(sample, words):
    # 16 message words written to 3 while block 0 is sent, whose reads of block 1 come at samples
    # 0, 128, 256 and 384: the reads from the write's sample on see the new length, and a count
    # at 4 or past it reads its word and then returns to 0
    registers = channel_registers([(0x3, 1 << 30), (0x4, 8), (0x8, 255), (0x9, 255), (0xA, 1), (0xB, 0x1000),
                                   (0x0, 0x11)], message_words=[(word, 0x9E3779B9 * word & 0xFFFFFFFF)
                                                                for word in range(16)])
    transmitter = model.Transmitter(registers)
    for n in range(sample):
        transmitter.step(n)
    transmitter.write(sample, model.CHANNEL_BASE + 0xB, 0x0300)
    channel = transmitter.channels[0]
    assert [channel.message_word(position) for position in range(4, 12)] == words


def test_writes_outside_the_modelled_set_are_refused():
    registers = channel_registers([(0x3, 1 << 30), (0x4, 16), (0x6, 2), (0x8, 255), (0x9, 255), (0x0, 0x61)])
    with pytest.raises(model.ModelError):
        model.Transmitter(registers).run(100, [(50, model.RAMP_WINDOW, 0)])



def test_slots_log2_written_below_the_slot_count():
    # slot 2 of eight at sample 16, then frames of two slots: the slot number is
    # the count's low bit, so slot 3 follows and the frame ends after it
    registers = channel_registers([(0x3, 1 << 30), (0x4, 16), (0x6, 2), (0x8, 255), (0x9, 255), (0x0, 0x61)])
    transmitter = model.Transmitter(registers)
    channel = transmitter.channels[0]
    slots = {}
    for n in range(48):
        if n == 16:
            transmitter.write(16, model.CHANNEL_BASE, 0x21)
        slots[n] = (channel.slot_in_frame, channel.hop)
        transmitter.step(n)
    hop = slots[16][1]
    assert slots[16] == (2, hop) and slots[23] == (2, hop)
    assert slots[24] == (3, hop) and slots[31] == (3, hop)
    assert slots[32][0] == 0 and slots[32][1] != hop


@pytest.mark.parametrize("sample", [0, -3])
def test_hop_seed_written_after_run_is_refused(sample):
    registers = channel_registers([(0x3, 1 << 30), (0x4, 16), (0x6, 2), (0x7, 0x5A), (0x8, 255), (0x9, 255),
                                   (0x0, 0x41)])
    with pytest.raises(model.ModelError, match="HOP_SEED written after RUN"):
        model.Transmitter(registers).run(100, [(sample, model.CHANNEL_BASE + 0x7, 0xA7)])


def test_hop_seed_written_from_sample_one_changes_nothing():
    registers = channel_registers([(0x3, 1 << 30), (0x4, 16), (0x6, 2), (0x7, 0x5A), (0x8, 255), (0x9, 255),
                                   (0x0, 0x41)])
    plain = model.Transmitter(copy.deepcopy(registers)).run(600)
    written = model.Transmitter(registers).run(600, [(1, model.CHANNEL_BASE + 0x7, 0xA7)])
    assert written == plain


def test_message_config_changed_before_sample_zero_is_refused():
    registers = channel_registers([(0x3, 1 << 30), (0x4, 8), (0x8, 255), (0x9, 255), (0xA, 1), (0xB, 0x0400),
                                   (0x0, 0x11)], message_words=[(word, 0x9E3779B9 * word & 0xFFFFFFFF)
                                                                for word in range(72)])
    with pytest.raises(model.ModelError, match="MSG_CFG changed after RUN"):
        model.Transmitter(copy.deepcopy(registers)).run(100, [(-40, model.CHANNEL_BASE + 0xB, 0x0440)])

    # a change in force from sample 0 comes after block 0's reads and governs block 1 on
    transmitter = model.Transmitter(registers)
    transmitter.write(0, model.CHANNEL_BASE + 0xB, 0x0440)
    channel = transmitter.channels[0]
    assert [channel.message_word(position) for position in range(8)] == [0, 1, 2, 3, 64, 65, 66, 67]


@pytest.mark.parametrize("channel, sample, first_new", [(0, 5, 8), (0, 6, 12), (1, 6, 8), (1, 7, 12)])
def test_gain_written_during_run(channel, sample, first_new):
    # channel k takes the gain of frame m at sample 4m - 3 + k; chips 2 and 3 at samples 8 to 15 are 0
    registers = channel_registers(GOLD_STEADY, channel=channel)
    _, transmitted = channel_samples(model.Transmitter(registers), 16, [(sample, 0x8, 128)], channel)
    full = (511 * 255 * 0xFFFF) >> 24
    half = (511 * 128 * 0xFFFF) >> 24
    assert [transmitted[n][0] for n in (8, 12)] == ([half, half] if first_new == 8 else [full, half])


@pytest.mark.parametrize("sample, indices", [(4, [0, 100, 110, 120]), (5, [0, 100, 200, 210])])
def test_ramp_step_written_during_run(sample, indices):
    # x(m) steps by the RAMP_STEP in force at sample 4(m - 1), the start of the frame before; chips 1100
    registers = channel_registers([(0x1, 0), (0x3, 1 << 30), (0x4, 1023), (0x8, 255), (0x9, 100), (0x0, 0x01)])
    for entry in range(256):
        registers.write(model.RAMP_WINDOW + entry, 0x100 * entry)
    transmitter = model.Transmitter(registers)
    seen = []
    _, transmitted = channel_samples(transmitter, 13, [(sample, 0x9, 10)])
    for frame in range(4):
        seen.append(transmitted[4 * frame][0])
    signs = [-1, -1, 1, 1]
    assert seen == [(sign * 511 * 255 * 0x100 * index) >> 24 for sign, index in zip(signs, indices)]


def channel_samples(transmitter, samples, writes, channel=0):
    """Channel samples (I, Q, pulse) and DAC samples with writes (sample, offset, data) to one channel."""
    pending = sorted(writes)
    outputs = []
    transmitted = []
    for n in range(samples):
        while pending and pending[0][0] == n:
            _, offset, data = pending.pop(0)
            transmitter.write(n, model.CHANNEL_BASE + 0x10 * channel + offset, data)
        outputs.append(transmitter.channels[channel].sample(n))
        transmitted.append(transmitter.step(n))
    return outputs, transmitted


# Gold code with the reset taps, a chip every four samples and the carrier at p = 0, so that a
# sample is (COS(0), SIN(0)) = (511, 6) for chip 0 and (-511, -6) for chip 1; chips 1100100000
GOLD_STEADY = [(0x1, 0), (0x3, 1 << 30), (0x4, 1023), (0x8, 255), (0x9, 255), (0x0, 0x01)]


@pytest.mark.parametrize("before, after", [(0, 3), (3, 0), (1, 2), (2, 1)])
def test_dac_scale_written_during_run(before, after):
    # chip 2 at samples 8 to 11 gives (511, 6) in the frame of RAMP[255]; both words of a sample take one scale
    registers = channel_registers(GOLD_STEADY)
    registers.write(model.CONTROL, 0x01 | before << 4)
    transmitter = model.Transmitter(registers)
    transmitted = transmitter.run(12, [(10, model.CONTROL, 0x01 | after << 4)])
    total = 255 * 0xFFFF
    assert transmitted[9] == (min(2047, (511 * total) >> (24 - before)), (6 * total) >> (24 - before))
    assert transmitted[10:12] == [(min(2047, (511 * total) >> (24 - after)), (6 * total) >> (24 - after))] * 2
    assert registers.dac_scale == after


@pytest.mark.parametrize("address, data", [(model.CONTROL, 0x33), (model.CONTROL, 0x00), (0x0005, 0x0405),
                                           (0x000F, 1000)])
def test_other_global_writes_during_run_are_refused(address, data):
    registers = channel_registers(GOLD_STEADY)
    registers.write(model.CONTROL, 0x01)
    with pytest.raises(model.ModelError):
        model.Transmitter(registers).run(12, [(10, address, data)])


def test_enable_written_during_run():
    registers = channel_registers(GOLD_STEADY)
    outputs, transmitted = channel_samples(model.Transmitter(registers), 24, [(10, 0x0, 0x00), (16, 0x0, 0x01)])

    # chip 2 at samples 8 to 11, off from sample 10, and chip 4 at sample 16 because the code runs on
    assert outputs[9] == (511, 6, True)
    assert outputs[10:16] == [(0, 0, False)] * 6
    assert outputs[16] == (-511, -6, True)
    assert outputs[20] == (511, 6, True)

    # the envelope of frame 4 follows sample 12, which was not pulsing, and frame 5 follows sample 16
    assert transmitted[16] == ((-511 * 255 * 0x1000) >> 24, (-6 * 255 * 0x1000) >> 24)
    assert transmitted[20] == ((511 * 255 * 0xFFFF) >> 24, (6 * 255 * 0xFFFF) >> 24)
    assert transmitted[10:12] == [(0, 0)] * 2


def test_carrier_increment_written_during_run():
    # theta(9) = theta(8) + the new increment, so p steps by 16 from sample 9
    registers = channel_registers(GOLD_STEADY)
    outputs, _ = channel_samples(model.Transmitter(registers), 12, [(8, 0x1, 0x10000000)])
    assert [sample[:2] for sample in outputs[7:11]] == [(-511, -6), (511, 6), (470, 201), (357, 366)]


def test_code_increment_written_during_run():
    # phi(6) = phi(5) + 3 * 2^30 carries, so chip 2 starts at sample 6, then chips 3 and 4 at 8 and 9
    registers = channel_registers(GOLD_STEADY)
    outputs, _ = channel_samples(model.Transmitter(registers), 10, [(5, 0x3, 0xC0000000)])
    assert [sample[0] for sample in outputs] == [-511] * 6 + [511] * 3 + [-511]


def test_code_source_and_taps_written_during_run():
    # memory words of ones against the Gold code, then G2 taps 3 and 7 (PRN 2, first chips 1110010000)
    words = [(word, 0xFFFFFFFF) for word in range(32)]
    registers = channel_registers([(0x1, 0), (0x3, 1 << 30), (0x4, 1023), (0x8, 255), (0x9, 255), (0x0, 0x03)],
                                  code_words=words)
    outputs, _ = channel_samples(model.Transmitter(registers), 12, [(9, 0x0, 0x01), (10, 0x5, 0x73)])
    assert [sample[0] for sample in outputs[8:12]] == [-511, 511, -511, -511]


@pytest.mark.parametrize("sample, early, new_at_5", [(126, False, True), (127, False, False), (127, True, True),
                                                     (128, True, False)])
def test_message_word_written_during_run(sample, early, new_at_5):
    # word 1 of four is read at sample 128 for block 1 and again for block 2; a write timed for
    # sample n is used by reads from n + 2 on, by none up to n, and by a read at n + 1 or not
    message = [(word, 0x11111111 * (word + 1)) for word in range(4)]
    registers = channel_registers([(0x3, 1 << 30), (0x4, 8), (0x8, 255), (0x9, 255), (0xA, 1), (0xB, 0x0400),
                                   (0x0, 0x11)], message_words=message)
    transmitter = model.Transmitter(registers)
    for n in range(sample):
        transmitter.step(n)
    transmitter.write(sample, model.MESSAGE_WINDOW + 1, 0xCAFEF00D, early)
    channel = transmitter.channels[0]
    words = [channel.read_word(position)[1] for position in range(4, 12)]
    assert words == [0x11111111, 0xCAFEF00D if new_at_5 else 0x22222222, 0x33333333, 0x44444444,
                     0x11111111, 0xCAFEF00D, 0x33333333, 0x44444444]

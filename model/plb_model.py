# Pseudolite beacon generator reference model

import bisect
import math
import re
from collections import deque
from pathlib import Path

CHANNELS = 4


# Take the tap count from the RTL package, so that the model and the chip
# always agree on it.
def package_taps():
    package = Path(__file__).resolve().parent.parent / "rtl" / "plb_pkg.sv"
    found = re.search(r"parameter\s+int\s+CANCEL_TAPS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"no CANCEL_TAPS in {package}")
    return int(found.group(1))


CANCEL_TAPS = package_taps()
PHASE_MODULUS = 1 << 32


class ModelError(ValueError):
    pass


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Carrier NCO

QUARTER_WAVE = [math.floor(511 * math.sin(2 * math.pi * (i + 0.5) / 256) + 0.5) for i in range(64)]


def sine(p):
    quadrant, index = divmod(p % 256, 64)
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[63 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[63 - index]


def cosine(p):
    return sine((p + 64) % 256)


# Gold code

class GoldCode:
    def __init__(self, first_tap, second_tap, check=True):
        self.first_tap = first_tap
        self.second_tap = second_tap
        if check:
            self.check_taps()
        self.restart()

    def check_taps(self):
        for tap in (self.first_tap, self.second_tap):
            if not 1 <= tap <= 10:
                raise ModelError(f"G2 tap {tap} outside 1 to 10")

    def restart(self):
        # bit i - 1 holds register stage i
        self.g1 = 0x3FF
        self.g2 = 0x3FF

    @staticmethod
    def stage(register, number):
        return (register >> (number - 1)) & 1

    def chip(self):
        return (self.stage(self.g1, 10)
                ^ self.stage(self.g2, self.first_tap)
                ^ self.stage(self.g2, self.second_tap))

    def shift(self):
        g1_feedback = self.stage(self.g1, 3) ^ self.stage(self.g1, 10)
        g2_feedback = 0
        for number in (2, 3, 6, 8, 9, 10):
            g2_feedback ^= self.stage(self.g2, number)
        self.g1 = ((self.g1 << 1) & 0x3FF) | g1_feedback
        self.g2 = ((self.g2 << 1) & 0x3FF) | g2_feedback

    def sequence(self, length):
        self.restart()
        chips = []
        for _ in range(length):
            chips.append(self.chip())
            self.shift()
        self.restart()
        return chips


# Encoder and interleaver

def encode_pair(bits, t):
    def u(k):
        return bits(t - k) if t - k >= 0 else 0
    first = u(0) ^ u(1) ^ u(2) ^ u(3) ^ u(6)
    second = u(0) ^ u(2) ^ u(3) ^ u(5) ^ u(6)
    return first, second


def interleave(i):
    block, j = divmod(i, 256)
    return 256 * block + 16 * (j % 16) + j // 16


def interleaver_block_words(symbols):
    """Pack 256 encoded symbols of one block as the message memory holds them."""
    words = [0] * 8
    for s, symbol in enumerate(symbols):
        words[s // 32] |= symbol << (s % 32)
    return words


# Register file

GLOBAL_REGISTERS = {
    # address: (name, writable mask, reset value)
    0x0001: ("CTRL", 0x7F, 0),
    0x0003: ("IRQ_EN", 0x1F, 0),
    0x0005: ("CANCEL_CFG", 0xFFF, 0),
    0x0008: ("DSC_CTRL", 0x1F1F03, 0),
    0x0009: ("SEC_CYCLES", 0xFFFFFFFF, 100000000),
    0x000A: ("PPS_MIN_WIDTH", 0xFFFF, 1000),
    0x000B: ("PPS_WINDOW", 0xFFFFFF, 10000),
    0x000C: ("PPS_OUT_WIDTH", 0xFFFFFFFF, 10000000),
    0x000D: ("EPOCH_CYCLES", 0xFFFFFFFF, 100000),
    0x000F: ("LOOP_INTEG", 0xFFFFFFFF, 0),
}

CHANNEL_REGISTERS = {
    0x0: ("CH_CTRL", 0xFF, 0),
    0x1: ("CARRIER_INC", 0xFFFFFFFF, 0),
    0x2: ("CARRIER_PHASE", 0xFFFFFFFF, 0),
    0x3: ("CODE_INC", 0xFFFFFFFF, 0),
    0x4: ("CODE_LEN", 0x3FFF, 0),
    0x5: ("GOLD_TAPS", 0xFF, 0x62),
    0x6: ("SLOT_LEN", 0xFFFF, 0),
    0x7: ("HOP_SEED", 0xFF, 0),
    0x8: ("GAIN", 0xFF, 0),
    0x9: ("RAMP_STEP", 0xFF, 0),
    0xA: ("SYM_EPOCHS", 0xFF, 0),
    0xB: ("MSG_CFG", 0x7F7F, 0),
}

CONTROL = 0x0001
DAC_SCALE_FIELD = 0x30
CHANNEL_BASE = 0x0020
COEFFICIENT_BASE = 0x0080
CODE_WINDOW = 0x1000
MESSAGE_WINDOW = 0x2000
RAMP_WINDOW = 0x2400


class Memory:
    """Word store that refuses reads of words never written, because the macros power up random."""

    def __init__(self, name, words, mask=0xFFFFFFFF):
        self.name = name
        self.mask = mask
        self.data = [None] * words

    def write(self, address, value):
        self.data[address] = value & self.mask

    def read(self, address):
        value = self.data[address]
        if value is None:
            raise ModelError(f"{self.name} word {address} read before it was written")
        return value


class Registers:
    def __init__(self):
        self.globals = {address: reset for address, (_, _, reset) in GLOBAL_REGISTERS.items()}
        self.channels = [{offset: reset for offset, (_, _, reset) in CHANNEL_REGISTERS.items()}
                         for _ in range(CHANNELS)]
        self.coefficients = [[0, 0] for _ in range(CANCEL_TAPS)]
        self.code = [Memory(f"code memory {k}", 1024) for k in range(CHANNELS)]
        self.message = [Memory(f"message memory {k}", 256) for k in range(CHANNELS)]
        self.ramp = Memory("ramp table", 256, 0xFFFF)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in GLOBAL_REGISTERS:
            self.globals[address] = data & GLOBAL_REGISTERS[address][1]
        elif CHANNEL_BASE <= address < CHANNEL_BASE + 0x10 * CHANNELS:
            channel, offset = divmod(address - CHANNEL_BASE, 0x10)
            if offset in CHANNEL_REGISTERS:
                self.channels[channel][offset] = data & CHANNEL_REGISTERS[offset][1]
        elif COEFFICIENT_BASE <= address < COEFFICIENT_BASE + 2 * CANCEL_TAPS:
            tap, part = divmod(address - COEFFICIENT_BASE, 2)
            self.coefficients[tap][part] = signed(data, 18)
        elif CODE_WINDOW <= address < CODE_WINDOW + 0x400 * CHANNELS:
            channel, word = divmod(address - CODE_WINDOW, 0x400)
            self.code[channel].write(word, data)
        elif MESSAGE_WINDOW <= address < MESSAGE_WINDOW + 0x100 * CHANNELS:
            channel, word = divmod(address - MESSAGE_WINDOW, 0x100)
            self.message[channel].write(word, data)
        elif RAMP_WINDOW <= address < RAMP_WINDOW + 0x100:
            self.ramp.write(address - RAMP_WINDOW, data)

    def field(self, address, low, width):
        return (self.globals[address] >> low) & ((1 << width) - 1)

    def channel_field(self, channel, offset, low, width):
        return (self.channels[channel][offset] >> low) & ((1 << width) - 1)

    # decode global fields
    @property
    def run(self):
        return self.field(0x0001, 0, 1)

    @property
    def cancel_enable(self):
        return self.field(0x0001, 1, 1)

    @property
    def adapt(self):
        return self.field(0x0001, 2, 1)

    @property
    def dac_scale(self):
        return self.field(0x0001, 4, 2)

    @property
    def loop_enable(self):
        return self.field(0x0001, 6, 1)

    @property
    def delay(self):
        return self.field(0x0005, 0, 8)

    @property
    def mu_shift(self):
        return self.field(0x0005, 8, 4)

    @property
    def kp_shift(self):
        return self.field(0x0008, 8, 5)

    @property
    def ki_shift(self):
        return self.field(0x0008, 16, 5)

    @property
    def loop_integ(self):
        return signed(self.globals[0x000F], 32)


class ChannelSettings:
    """Channel fields decoded, with the documented substitutes for 0 and out-of-range values."""

    def __init__(self, registers, channel):
        def field(offset, low=0, width=32):
            return registers.channel_field(channel, offset, low, width)

        self.index = channel
        self.enable = field(0x0, 0, 1)
        self.code_source = field(0x0, 1, 1)
        self.memory_select = field(0x0, 2, 2)
        self.message_enable = field(0x0, 4, 1)
        self.slots_log2 = min(4, field(0x0, 5, 3))
        self.carrier_inc = field(0x1)
        self.carrier_phase = field(0x2)
        self.code_inc = field(0x3)
        self.code_length = field(0x4, 0, 14) or 1
        self.first_tap = field(0x5, 0, 4)
        self.second_tap = field(0x5, 4, 4)
        self.slot_length = field(0x6, 0, 16) or 1
        self.hop_seed = field(0x7, 0, 8) or 1
        self.gain = field(0x8, 0, 8)
        self.ramp_step = field(0x9, 0, 8)
        self.symbol_epochs = field(0xA, 0, 8) or 256
        self.message_base = field(0xB, 0, 7)
        self.message_words = field(0xB, 8, 7) or 128
        self.carrier_delta = 0
        self.code_delta = 0


def frequency_deltas(increment, correction):
    """Scale a correction in units of 2^-40 to one NCO's increment."""
    return (increment * correction) >> 40


# Channel

# Fields that a write during a run may change, and what it then does
RUN_FIELDS = {"enable", "code_source", "message_enable", "first_tap", "second_tap", "carrier_inc", "code_inc",
              "memory_select", "code_length", "slot_length", "symbol_epochs", "message_base", "message_words",
              "slots_log2", "hop_seed", "gain", "ramp_step", "carrier_phase"}
CODE_FIELDS = {"memory_select", "code_length"}
MESSAGE_FIELDS = {"message_base", "message_words"}
UNDEFINED_CHIPS = 3

# The shared multiplier takes a changed increment in its next pass over the
# eight products and shows it at the end of a round, up to about 540 cycles
# after the write, so the new delta may be in force from any sample from n to
# n + DELTA_LAG.
DELTA_LAG = 300
TABLE_STEP = 1 << 24


def settings_fields(settings):
    return {name: value for name, value in vars(settings).items() if name not in ("carrier_delta", "code_delta")}


class Channel:
    def __init__(self, settings, code_memory, message_memory):
        self.settings = settings
        self.code_memory = code_memory
        self.message_memory = message_memory
        if settings.message_enable and settings.message_base + settings.message_words > 128:
            raise ModelError(f"channel {settings.index}: message runs past word 127")
        # The Gold registers follow the chip index whatever the code source, so that a
        # change of CODE_SRC or GOLD_TAPS during a run finds them where the plan has them.
        self.gold = GoldCode(settings.first_tap, settings.second_tap, check=False)
        self.take_steps(settings)
        self.symbol_cache = {}

        # start from the programmed state at sample 0
        self.carrier_phase = settings.carrier_phase
        self.code_phase = 0
        self.chip_index = 0
        self.epochs = 0
        self.chips = 0
        self.word_switches = 0
        self.epoch_in_symbol = 0
        self.symbol_number = 0
        self.chip_in_slot = 0
        self.slot_in_frame = 0
        self.hop = settings.hop_seed
        self.undefined = (0, 0)
        self.block_start = 0

        # phase offsets that a late delta may give, and the delta changes still open
        self.carrier_spread = (0, 0)
        self.code_spread = (0, 0)
        self.delta_changes = []
        self.open_samples = 0

        # the encoder's message word count, and changes that wait for a given word read
        self.message_base = settings.message_base
        self.message_words = settings.message_words
        self.word_count = 0
        self.words_read = []
        self.message_changes = {}
        self.memory_changes = {}

    def take_steps(self, settings):
        self.code_step = settings.code_inc + settings.code_delta
        if not 0 <= self.code_step < PHASE_MODULUS:
            raise ModelError(f"channel {settings.index}: code step {self.code_step} is not below one chip a sample")
        self.carrier_step = (settings.carrier_inc + settings.carrier_delta) % PHASE_MODULUS

    def reads_from(self, sample):
        """First word read at or after the given sample of block b.

        The encoder reads the four words of block b + 1 at samples s, s + 128, s + 256 and s + 384,
        where s is the first sample of block b.
        """
        reads_before = sum(1 for read in range(4) if self.block_start + 128 * read < sample)
        position = 4 * (self.symbol_number // 256 + 1) + reads_before
        if position < len(self.words_read):
            raise ModelError(f"channel {self.settings.index}: a change at word read {position} comes too late")
        return position

    def update(self, settings, n):
        """Take channel settings written so that they are in force from sample n."""
        old = settings_fields(self.settings)
        new = settings_fields(settings)
        changed = {name for name in new if new[name] != old[name]}
        if changed - RUN_FIELDS:
            raise ModelError(f"channel {settings.index}: a change of {', '.join(sorted(changed - RUN_FIELDS))}"
                             " during a run is not modelled")
        carrier_change = settings.carrier_delta - self.settings.carrier_delta
        code_change = settings.code_delta - self.settings.code_delta
        if carrier_change or code_change:
            self.delta_changes.append((n + DELTA_LAG, carrier_change, code_change))
        self.settings = settings
        self.take_steps(settings)
        self.gold.first_tap = settings.first_tap
        self.gold.second_tap = settings.second_tap
        if settings.code_source == 1 and changed & CODE_FIELDS:
            self.undefined = (n, n + UNDEFINED_CHIPS)

        # a message change governs the word reads from sample n on
        if changed & MESSAGE_FIELDS:
            if settings.message_base + settings.message_words > 128:
                raise ModelError(f"channel {settings.index}: message runs past word 127")
            position = self.reads_from(n)
            if position in self.message_changes:
                raise ModelError(f"channel {settings.index}: two message changes at word read {position}")
            self.message_changes[position] = (settings.message_base, settings.message_words)

    def write_word(self, n, word, value, early=False):
        """A host write of a message word that a channel register write would put in force from sample n.

        Reads from sample n + 2 on use it, reads up to sample n do not, and a read at n + 1 may
        (early) or may not.
        """
        if not 0 <= word < 128:
            raise ModelError(f"channel {self.settings.index}: a write of message memory word {word} during a run"
                             " is not modelled")
        self.memory_changes.setdefault(self.reads_from(n + 1 if early else n + 2), []).append((word, value))

    def state(self, n):
        """Everything that decides the samples from n on, for comparing runs."""
        gold = (self.gold.g1, self.gold.g2) if self.gold else None
        undefined = self.undefined if self.undefined[1] > n else None
        return (tuple(sorted(settings_fields(self.settings).items())), self.carrier_phase, self.code_phase,
                self.chip_index, self.epoch_in_symbol, self.symbol_number, self.chip_in_slot,
                self.slot_in_frame, self.hop, gold, undefined, self.block_start, self.message_base, self.message_words,
                self.word_count, tuple(self.words_read), tuple(sorted(self.message_changes.items())),
                tuple(sorted((position, tuple(writes)) for position, writes in self.memory_changes.items())),
                self.settings.carrier_delta, self.settings.code_delta, self.carrier_spread, self.code_spread,
                tuple(change for change in self.delta_changes if change[0] > n))

    def code_chip(self, n):
        settings = self.settings
        if settings.code_source == 0:
            self.gold.check_taps()
            return self.gold.chip()
        if self.undefined[0] <= n < self.undefined[1]:
            return None
        word = (320 * settings.memory_select + self.chip_index // 32) % 1024
        return (self.code_memory.read(word) >> (31 - self.chip_index % 32)) & 1

    def read_word(self, position):
        """Address and contents of the message word that the encoder reads in the given place.

        Each word is read once, before its first bit is encoded, and its bits come from that read.
        """
        while len(self.words_read) <= position:
            read = len(self.words_read)
            if read in self.message_changes:
                self.message_base, self.message_words = self.message_changes.pop(read)
            for word, value in self.memory_changes.pop(read, []):
                self.message_memory.write(word, value)
            address = self.message_base + self.word_count
            if address > 127:
                raise ModelError(f"channel {self.settings.index}: message word {address} is past word 127")
            self.words_read.append((address, self.message_memory.read(address)))
            self.word_count = 0 if self.word_count + 1 >= self.message_words else self.word_count + 1
        return self.words_read[position]

    def message_word(self, position):
        return self.read_word(position)[0]

    def message_bit(self, t):
        _, value = self.read_word(t // 32)
        return (value >> (31 - t % 32)) & 1

    def symbol(self, i):
        if i not in self.symbol_cache:
            s = interleave(i)
            self.symbol_cache[i] = encode_pair(self.message_bit, s // 2)[s % 2]
        return self.symbol_cache[i]

    def pulsing(self):
        mask = (1 << self.settings.slots_log2) - 1
        return self.slot_in_frame & mask == self.hop & mask

    def sample(self, n):
        """Return (I, Q, pulse) for sample n, with None for I and Q where the chip is not defined."""
        settings = self.settings
        if not settings.enable:
            return 0, 0, False
        symbol = self.symbol(self.symbol_number) if settings.message_enable else 0
        chip = self.code_chip(n)
        p = self.carrier_phase >> 24
        low, high = self.carrier_spread
        if high - low >= TABLE_STEP or (self.carrier_phase + low) % PHASE_MODULUS >> 24 != (self.carrier_phase + high) % PHASE_MODULUS >> 24:
            self.open_samples += 1
            chip = None
        if chip is None:
            return None, None, self.pulsing()
        sign = 1 - 2 * (chip ^ symbol)
        return sign * cosine(p), sign * sine(p), self.pulsing()

    def spread_deltas(self, n):
        """Widen the phase offsets by each delta change that may still be late in the step from n."""
        for until, carrier_change, code_change in self.delta_changes:
            if n >= until:
                continue
            low, high = self.carrier_spread
            self.carrier_spread = (low - max(0, carrier_change), high - min(0, carrier_change))
            low, high = self.code_spread
            self.code_spread = (low - max(0, code_change), high - min(0, code_change))
        self.delta_changes = [change for change in self.delta_changes if change[0] > n + 1]

    def advance(self, n=None):
        settings = self.settings
        if self.delta_changes:
            self.spread_deltas(n)
        self.carrier_phase = (self.carrier_phase + self.carrier_step) % PHASE_MODULUS
        total = self.code_phase + self.code_step
        self.code_phase = total % PHASE_MODULUS

        # every timing of a delta change must give the same chip edges
        low, high = self.code_spread
        if self.code_phase + low < 0 or self.code_phase + high >= PHASE_MODULUS:
            raise ModelError(f"channel {settings.index}: a chip edge at sample {n} depends on when a changed"
                             " increment reaches its delta")
        if total < PHASE_MODULUS:
            return

        # A count at or past its length returns to 0 at its next step, so a
        # length written below the count ends the epoch, slot or symbol there.
        self.chips += 1
        word = self.chip_index // 32
        if self.chip_index + 1 >= settings.code_length:
            self.chip_index = 0
            self.epochs += 1
            self.gold.restart()
            if self.epoch_in_symbol + 1 >= settings.symbol_epochs:
                self.epoch_in_symbol = 0
                self.symbol_number += 1
            else:
                self.epoch_in_symbol += 1
        else:
            self.chip_index += 1
            self.gold.shift()
        if self.chip_index // 32 != word:
            self.word_switches += 1

        # count slots and frames, stepping the hop register
        if self.chip_in_slot + 1 >= settings.slot_length:
            # The slot number is the low SLOTS_LOG2 bits of a 4-bit slot count, so after
            # a smaller SLOTS_LOG2 the frame ends when those bits step past all ones.
            self.chip_in_slot = 0
            mask = (1 << settings.slots_log2) - 1
            if self.slot_in_frame & mask == mask:
                self.slot_in_frame = 0
                feedback = ((self.hop >> 7) ^ (self.hop >> 5) ^ (self.hop >> 4) ^ (self.hop >> 3)) & 1
                self.hop = ((self.hop << 1) & 0xFF) | feedback
            else:
                self.slot_in_frame = (self.slot_in_frame + 1) % 16
        else:
            self.chip_in_slot += 1


# Combiner

def scale_word(total, dac_scale):
    return saturate(total >> (24 - dac_scale), 12)


class Combiner:
    def __init__(self, settings, ramp, dac_scale):
        self.settings = settings
        self.ramp = ramp
        self.dac_scale = dac_scale
        self.sums = (0, 0)
        self.index = [0] * CHANNELS
        self.frame_pulse = [False] * CHANNELS
        self.frame_step = [0] * CHANNELS
        self.frame_gain = [settings[k].gain for k in range(CHANNELS)]
        self.recent_gains = deque(maxlen=4)
        self.ramp_reads = set()
        self.saturations = 0

    def combine(self, n, samples):
        """Return the DAC sample, or None where a channel's chip is not defined."""
        # Channel k takes its gain for frame m at sample 4m - 3 + k, so channel 0 takes it in the frame before.
        self.recent_gains.append([settings.gain for settings in self.settings])
        if n % 4 == 0 and n > 0:
            self.frame_gain = [self.recent_gains[k][k] for k in range(CHANNELS)]

        # step envelope indices at each frame start, with the step in force at the last frame's start
        if n % 4 == 0:
            if n > 0:
                for k in range(CHANNELS):
                    step = self.frame_step[k]
                    if self.frame_pulse[k]:
                        self.index[k] = min(255, self.index[k] + step)
                    else:
                        self.index[k] = max(0, self.index[k] - step)
            self.frame_pulse = [pulse for _, _, pulse in samples]
            self.frame_step = [settings.ramp_step for settings in self.settings]

        sum_i = 0
        sum_q = 0
        undefined = False
        for k, (i, q, _) in enumerate(samples):
            if not self.settings[k].enable:
                continue
            self.ramp_reads.add(self.index[k])
            scale = self.frame_gain[k] * self.ramp.read(self.index[k])
            if i is None:
                undefined = True
                continue
            sum_i += i * scale
            sum_q += q * scale
        if undefined:
            self.sums = None
            return None

        # both words of a sample take one DAC_SCALE
        self.sums = (sum_i, sum_q)
        shift = 24 - self.dac_scale
        dac_i = scale_word(sum_i, self.dac_scale)
        dac_q = scale_word(sum_q, self.dac_scale)
        if dac_i != sum_i >> shift or dac_q != sum_q >> shift:
            self.saturations += 1
        return dac_i, dac_q


class Transmitter:
    """Channels and combiner from sample 0 of a run, with the registers as they stand at the run start."""

    def __init__(self, registers):
        self.registers = registers
        correction = registers.loop_integ
        self.correction = correction
        self.settings = [ChannelSettings(registers, k) for k in range(CHANNELS)]
        for settings in self.settings:
            settings.carrier_delta = frequency_deltas(settings.carrier_inc, correction)
            settings.code_delta = frequency_deltas(settings.code_inc, correction)
        self.channels = [Channel(settings, registers.code[k], registers.message[k])
                         for k, settings in enumerate(self.settings)]
        self.combiner = Combiner(self.settings, registers.ramp, registers.dac_scale)
        self.symbol_starts = [[0] for _ in range(CHANNELS)]
        self.pulse_starts = [0] * CHANNELS
        self.previous_pulse = [False] * CHANNELS

    def write(self, n, address, data, early=False):
        """A channel register or DAC_SCALE write during the run, in force from sample n, or a message word
        write timed as a channel register write."""
        if CHANNEL_BASE <= address < CHANNEL_BASE + 0x10 * CHANNELS:
            self.check_run_start(n, address, data)
        if n < 0:
            raise ModelError(f"a write of {address:#06x} in force from sample {n}, before the run's first sample,"
                             " is not modelled")
        if MESSAGE_WINDOW <= address < MESSAGE_WINDOW + 0x100 * CHANNELS:
            k, word = divmod(address - MESSAGE_WINDOW, 0x100)
            self.channels[k].write_word(n, word, data & 0xFFFFFFFF, early)
            return
        if address == CONTROL:
            self.write_control(n, data)
            return
        if not CHANNEL_BASE <= address < CHANNEL_BASE + 0x10 * CHANNELS:
            raise ModelError(f"a write of {address:#06x} during a run is not modelled")
        k = (address - CHANNEL_BASE) // 0x10
        self.registers.write(address, data)
        settings = ChannelSettings(self.registers, k)
        settings.carrier_delta = frequency_deltas(settings.carrier_inc, self.correction)
        settings.code_delta = frequency_deltas(settings.code_inc, self.correction)
        self.channels[k].update(settings, n)
        self.settings[k] = settings

    def write_control(self, n, data):
        """A CTRL write during the run that changes DAC_SCALE alone, in force from sample n."""
        old = self.registers.globals[CONTROL]
        new = data & GLOBAL_REGISTERS[CONTROL][1]
        if (old ^ new) & ~DAC_SCALE_FIELD:
            raise ModelError(f"a CTRL write during a run from {old:#04x} to {new:#04x} changes more than DAC_SCALE,"
                             " which is not modelled")
        self.registers.write(CONTROL, new)
        self.combiner.dac_scale = self.registers.dac_scale

    def check_run_start(self, n, address, data):
        # The hopping register loads HOP_SEED up to sample 0, and a change that lands on the
        # edge of sample 0 itself is lost, so a write after RUN has no single outcome.
        k, offset = divmod(address - CHANNEL_BASE, 0x10)
        if offset == 0x7 and n <= 0:
            raise ModelError(f"channel {k}: HOP_SEED written after RUN and in force from sample {n}, where the chip"
                             " may or may not seed this run with it; write HOP_SEED before RUN")

        # Block 0's words are read between RUN and sample 0, each with the MSG_CFG of its own read.
        if offset == 0xB and n < 0 and data & CHANNEL_REGISTERS[0xB][1] != self.registers.channels[k][0xB]:
            raise ModelError(f"channel {k}: MSG_CFG changed after RUN and in force from sample {n}, among block 0's"
                             " word reads, whose samples the interface does not give; write MSG_CFG before RUN")

        # The earliest write whose sample the DAC bus gives is taken with the I word of sample 0 and is
        # in force from sample 4, so other registers have no rule before that.
        if offset not in (0x7, 0xB) and n < 4:
            raise ModelError(f"channel {k}: register {offset:#x} written after RUN and in force from sample {n},"
                             " before sample 0 has left dac_data, where the interface gives no sample")

    def state(self, n):
        combiner = self.combiner
        return (tuple(channel.state(n) for channel in self.channels), tuple(combiner.index),
                tuple(combiner.frame_pulse), tuple(combiner.frame_step), tuple(combiner.frame_gain),
                tuple(tuple(gains) for gains in combiner.recent_gains), tuple(self.previous_pulse),
                combiner.dac_scale)

    def step(self, n):
        channel_samples = [channel.sample(n) for channel in self.channels]
        transmitted = self.combiner.combine(n, channel_samples)
        for k, (_, _, pulse) in enumerate(channel_samples):
            if pulse and not self.previous_pulse[k]:
                self.pulse_starts[k] += 1
            self.previous_pulse[k] = pulse
        for k, channel in enumerate(self.channels):
            symbol = channel.symbol_number
            channel.advance(n)
            if channel.symbol_number != symbol:
                self.symbol_starts[k].append(n + 1)
                if channel.symbol_number % 256 == 0:
                    channel.block_start = n + 1
        return transmitted

    def run(self, samples, writes=()):
        """Samples 0 to samples - 1, with writes (sample, address, data) during the run."""
        pending = sorted(writes)
        transmitted = []
        for n in range(samples):
            while pending and pending[0][0] <= n:
                self.write(*pending.pop(0))
            transmitted.append(self.step(n))
        self.check_symbol_length()
        return transmitted

    def check_symbol_length(self):
        # The encoder needs 64 core cycles (32 samples) a symbol to fill the next interleaver block.
        for k, starts in enumerate(self.symbol_starts):
            if not (self.settings[k].enable and self.settings[k].message_enable):
                continue
            for begin, end in zip(starts, starts[1:]):
                if end - begin < 32:
                    raise ModelError(f"channel {k}: symbol at sample {begin} lasts {end - begin} samples, below 32")


# Canceller

class Canceller:
    def __init__(self, enable, adapt, mu_shift, coefficients=None, taps=CANCEL_TAPS):
        self.enable = enable
        self.adapt = adapt
        self.mu_shift = mu_shift
        self.weights = [list(pair) for pair in coefficients] if coefficients else [[0, 0] for _ in range(taps)]
        self.line = [(0, 0)] * len(self.weights)
        self.pending = deque()
        self.coefficient_saturations = 0
        self.clean_saturations = 0

    def apply(self, update):
        for j, (delta_i, delta_q) in enumerate(update):
            for part, delta in ((0, delta_i), (1, delta_q)):
                total = self.weights[j][part] + delta
                if not -(1 << 17) <= total < (1 << 17):
                    self.coefficient_saturations += 1
                self.weights[j][part] = saturate(total, 18)

    def update(self, error_i, error_q):
        """Steps of every tap for one error, shifted first and then signed, so that step(-e) = -step(e)."""
        sign_i = 1 if error_i >= 0 else -1
        sign_q = 1 if error_q >= 0 else -1
        sign = sign_i * sign_q
        return [(sign_i * ((x_i + sign * x_q) >> self.mu_shift),
                 sign_q * ((x_i - sign * x_q) >> self.mu_shift))
                for x_i, x_q in self.line]

    def settle(self):
        """Apply the updates still in the loop, as the chip does when the receive samples stop."""
        while self.pending:
            self.apply(self.pending.popleft())

    def step(self, received, transmitted):
        """Take r(n) and x(n) and return the cleaned sample."""
        self.line = [transmitted] + self.line[:-1]

        # The replica for sample n sees updates up to sample n - 3.
        if len(self.pending) == 3:
            self.apply(self.pending.popleft())

        if not self.enable:
            return received
        sum_i = 0
        sum_q = 0
        for (w_i, w_q), (x_i, x_q) in zip(self.weights, self.line):
            sum_i += w_i * x_i - w_q * x_q
            sum_q += w_i * x_q + w_q * x_i
        error_i = received[0] - (sum_i >> 16)
        error_q = received[1] - (sum_q >> 16)

        if self.adapt:
            self.pending.append(self.update(error_i, error_q))
        cleaned = saturate(error_i, 12), saturate(error_q, 12)
        if cleaned != (error_i, error_q):
            self.clean_saturations += 1
        return cleaned


# Discipline loop

ACQUIRE = "acquire"
LOCKED = "locked"
HOLDOVER = "holdover"


def saturate32(value):
    return saturate(value, 32)


class DisciplineLoop:
    """Event model of the 1PPS loop, in core cycles of the synchronized pps_in.

    Pulses are (rise, width) pairs and epochs are the cycles of the reference channel's code epochs.
    A pulse that is high when the clk domain leaves reset rises at that cycle, with the width that
    remains of it.
    Runs are [start, stop) spans of RUN = 1; without them the channels run throughout. Switches are
    (cycle, epochs) pairs, a change of REF_CH at that cycle to a channel with those epochs.
    """

    def __init__(self, sec_cycles=100000000, min_width=1000, window=10000, out_width=10000000,
                 epoch_cycles=100000, kp_shift=0, ki_shift=0, loop_enable=False, integ=0,
                 increments=()):
        self.sec_cycles = sec_cycles
        self.min_width = max(2, min_width)
        self.window = window
        self.out_width = out_width
        self.epoch_cycles = epoch_cycles
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.loop_enable = loop_enable
        self.increments = list(increments)

        self.state = ACQUIRE
        self.candidate = None
        self.expected = None
        self.last_rejected = None
        self.integ = integ
        self.corr = integ
        self.error = 0
        self.reject_count = 0
        self.flags = set()
        self.events = []
        self.seconds = []
        self.deltas = [frequency_deltas(increment, self.corr) for increment in self.increments]

    @classmethod
    def from_registers(cls, registers):
        increments = []
        for k in range(CHANNELS):
            increments += [registers.channels[k][0x1], registers.channels[k][0x3]]
        return cls(sec_cycles=registers.globals[0x0009],
                   min_width=registers.globals[0x000A],
                   window=registers.globals[0x000B],
                   out_width=registers.globals[0x000C],
                   epoch_cycles=registers.globals[0x000D],
                   kp_shift=registers.kp_shift,
                   ki_shift=registers.ki_shift,
                   loop_enable=bool(registers.loop_enable),
                   integ=registers.loop_integ,
                   increments=increments)

    def log(self, cycle, kind, **details):
        self.events.append(dict(cycle=cycle, kind=kind, state=self.state, **details))

    def set_correction(self, value):
        if value != self.corr:
            self.corr = value
            self.deltas = [frequency_deltas(increment, value) for increment in self.increments]

    def write_integ(self, cycle, value):
        self.integ = signed(value, 32)
        self.set_correction(self.integ)
        self.log(cycle, "integ written", integ=self.integ, corr=self.corr)

    @staticmethod
    def reference_epoch(rise, epochs, runs, switches=()):
        """The last reference epoch at the rise, or None where the run in progress, or the reference
        channel since REF_CH last changed, has given none."""
        since = None
        for cycle, channel_epochs in switches:
            if cycle <= rise:
                since = cycle
                epochs = channel_epochs
        position = bisect.bisect_right(epochs, rise)
        last_epoch = epochs[position - 1] if position else None
        if since is not None and (last_epoch is None or last_epoch <= since):
            return None
        if runs is None:
            return 0 if last_epoch is None else last_epoch
        for start, stop in runs:
            if start <= rise < stop:
                return last_epoch if last_epoch is not None and last_epoch > start else None
        return None

    def phase_error(self, rise, last_epoch):
        t = rise - last_epoch
        return t - self.epoch_cycles if 2 * t >= self.epoch_cycles else t

    def accept(self, rise, decided, epochs, runs, switches=()):
        self.state = LOCKED
        self.flags.discard("HOLDOVER")
        self.expected = rise + self.sec_cycles
        self.last_rejected = None
        self.candidate = None

        # A pulse without a reference epoch of the run in progress leaves both terms as they are.
        last_epoch = self.reference_epoch(rise, epochs, runs, switches)
        updated = last_epoch is not None
        if updated:
            self.error = self.phase_error(rise, last_epoch)
        if self.loop_enable and updated:
            self.integ = saturate32(self.integ - (self.error << self.ki_shift))
            self.set_correction(saturate32(self.integ - (self.error << self.kp_shift)))
        self.seconds.append((decided, rise))
        self.log(decided, "accepted", rise=rise, error=self.error, integ=self.integ, corr=self.corr,
                 updated=updated)

    def expire(self, until):
        # A missing pulse is declared once a pulse that rose in the window's last cycle would have been qualified.
        while self.state != ACQUIRE and self.expected + self.window + self.min_width <= until:
            decided = self.expected + self.window + self.min_width
            self.state = HOLDOVER
            self.flags.update(("PPS_MISSING", "HOLDOVER"))
            self.set_correction(self.integ)
            self.expected += self.sec_cycles
            self.log(decided, "missing", expected=self.expected, corr=self.corr)

    def run(self, pulses, epochs=(), end=None, runs=None, switches=()):
        epochs = sorted(epochs)
        runs = sorted(runs) if runs is not None else None
        switches = sorted((cycle, sorted(channel_epochs)) for cycle, channel_epochs in switches)
        for rise, width in sorted(pulses):
            if width < self.min_width:
                self.expire(rise + width)
                self.flags.add("PPS_SHORT")
                self.log(rise + width, "short", rise=rise)
                continue

            decided = rise + self.min_width - 1
            self.expire(decided)
            if self.state == ACQUIRE:
                if self.candidate is not None and abs(rise - self.candidate - self.sec_cycles) <= self.window:
                    self.accept(rise, decided, epochs, runs, switches)
                else:
                    self.candidate = rise
                    self.log(decided, "candidate", rise=rise)
            elif abs(rise - self.expected) <= self.window:
                self.accept(rise, decided, epochs, runs, switches)
            elif self.last_rejected is not None and abs(rise - self.last_rejected - self.sec_cycles) <= self.window:
                self.accept(rise, decided, epochs, runs, switches)
            else:
                self.last_rejected = rise
                self.flags.add("PPS_OUTSIDE")
                self.reject_count = min(0xFFFF, self.reject_count + 1)
                self.log(decided, "rejected", rise=rise)
        if end is not None:
            self.expire(end)
        return self.events

    def pps_out_intervals(self, end):
        """High intervals [start, stop) of pps_out up to cycle end."""
        intervals = []
        for index, (decided, rise) in enumerate(self.seconds):
            until = self.seconds[index + 1][0] if index + 1 < len(self.seconds) else end
            start = rise
            while start < until:
                high_from = max(start, decided)
                high_to = min(start + self.out_width, until)
                if high_from < high_to:
                    if intervals and intervals[-1][1] >= high_from:
                        intervals[-1][1] = max(intervals[-1][1], high_to)
                    else:
                        intervals.append([high_from, high_to])
                start += self.sec_cycles
        return [tuple(interval) for interval in intervals]

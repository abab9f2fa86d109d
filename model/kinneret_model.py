# ============================================================================
# kinneret_model.py  Bit-accurate model of the correlator visits
# ============================================================================

from dataclasses import dataclass, field, replace

LANES           = 8
LANE_CYCLES     = 8
TAPS            = 5
CORRELATIONS    = 20
CHANNELS        = 48
CODES           = 16
CODE_REGION     = 128
CODE_RATE_LIMIT = 24576

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1


class ModelError(Exception):
    """A channel setting that breaks a limit of the specification."""


# ----------------------------------------------------------------------------
# Samples and carrier wipe-off
# ----------------------------------------------------------------------------

CARRIER_TABLE = ((3, 1), (1, 3), (-1, 3), (-3, 1), (-3, -1), (-1, -3), (1, -3), (3, -1))


def decode_component(bits):
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def decode_sample(nibble):
    return decode_component(nibble >> 2), decode_component(nibble & 3)


def carrier_values(phase):
    return CARRIER_TABLE[phase >> 29]


def wipe_off(i, q, phase):
    cos, sin = carrier_values(phase)
    return i * cos + q * sin, q * cos - i * sin


# ----------------------------------------------------------------------------
# Subcarrier and sidebands
# ----------------------------------------------------------------------------

def subcarrier_values(phase):
    quadrant = phase >> 22
    sc = 1 if quadrant in (0, 3) else -1
    ss = 1 if quadrant in (0, 1) else -1
    return sc, ss


def sidebands(wiped_i, wiped_q, sc, ss):
    a = wiped_i * sc
    b = wiped_q * ss
    c = wiped_q * sc
    d = wiped_i * ss
    return a + b, c - d, a - b, c + d


# ----------------------------------------------------------------------------
# Code taps and code fetch
# ----------------------------------------------------------------------------

def tap_step(spacing):
    return 8192 * (spacing + 1)


def tap_chips(unwrapped, spacing, length):
    step = tap_step(spacing)
    return [((unwrapped + (2 - tap) * step) // 65536) % length for tap in range(TAPS)]


def code_words(length):
    return 2 * -(-length // 64)


def fetch_pair(code_phase, spacing, length):
    first = tap_chips(code_phase, spacing, length)[TAPS - 1] // 32
    return first, (first + 1) % code_words(length)


def fetch_words(code_phase, spacing, length):
    """Words that a visit reads (specification 3.4): the pair, then word 0
    when the code ends inside the second word with chips of the pair left."""
    first, second = fetch_pair(code_phase, spacing, length)
    if 32 * second >= length:
        second = 0          # the copy of word 0 that fills an even word count
    chips_to_end = length - 32 * first
    return (first, second) + ((0,) if 32 < chips_to_end < 64 else ())


def chip_value(chip, fetched, words):
    word = chip // 32
    if word not in fetched:
        raise ModelError(f"chip {chip} lies outside the fetched words {fetched}")
    return 1 - 2 * ((words[word] >> (chip % 32)) & 1)


# ----------------------------------------------------------------------------
# Epochs and dumps
# ----------------------------------------------------------------------------

def find_epoch(code_phase, code_rate, length, window):
    if code_rate == 0:
        return None
    epoch = -(-((length << 16) - code_phase) // code_rate)
    return epoch if epoch <= window else None


def count_epoch(counter, period):
    if period != 0 and counter + 1 == period:
        return 0, True
    return (counter + 1) % 256, False


def dump_bounds(epoch, lanes):
    cycle, lane = divmod(epoch, lanes)
    restart = lanes * (cycle + 1) if lane else epoch
    return epoch, restart


def signed24(value):
    return value - (1 << 24) if value & (1 << 23) else value


def sat16(value):
    return max(-32768, min(32767, value))


def dump_result(accumulator, shift):
    return sat16(signed24(accumulator) >> shift)


def column_sums(products, start, stop):
    return [sum(row[j] for row in products[start:stop]) & MASK24 for j in range(CORRELATIONS)]


def add24(left, right):
    return [(a + b) & MASK24 for a, b in zip(left, right)]


# ----------------------------------------------------------------------------
# Channel state words
# ----------------------------------------------------------------------------

# word: (field, low bit, width, owner)
FIELDS = {
    0: (("carrier_phase", 0, 32, "pipeline"), ("code_phase", 32, 28, "pipeline"),
        ("subcarrier_phase", 60, 24, "pipeline"), ("code_number", 84, 4, "host"),
        ("spacing", 88, 3, "host")),
    1: (("carrier_rate", 0, 32, "host"), ("code_rate", 32, 28, "host"),
        ("subcarrier_rate", 60, 24, "host")),
    2: (("dump_period", 0, 8, "host"), ("dump_shift", 8, 4, "host"),
        ("epoch_count", 16, 8, "pipeline")),
}


def field_mask(word, owners):
    mask = 0
    for _, low, width, owner in FIELDS.get(word, ()):
        if owner in owners:
            mask |= ((1 << width) - 1) << low
    return mask


@dataclass
class ChannelState:
    carrier_phase: int = 0
    code_phase: int = 0
    subcarrier_phase: int = 0
    code_number: int = 0
    spacing: int = 0
    carrier_rate: int = 0
    code_rate: int = 0
    subcarrier_rate: int = 0
    dump_period: int = 0
    dump_shift: int = 0
    epoch_count: int = 0
    accumulators: list = field(default_factory=lambda: [0] * CORRELATIONS)

    def to_words(self):
        words = []
        for word in range(3):
            value = 0
            for name, low, width, _ in FIELDS[word]:
                value |= (getattr(self, name) & ((1 << width) - 1)) << low
            words.append(value)
        for word in range(3, 8):
            value = 0
            for lane in range(4):
                value |= (self.accumulators[4 * (word - 3) + lane] & MASK24) << (24 * lane)
            words.append(value)
        return words

    @classmethod
    def from_words(cls, words):
        values = {}
        for word in range(3):
            for name, low, width, _ in FIELDS[word]:
                values[name] = (words[word] >> low) & ((1 << width) - 1)
        accumulators = [(words[3 + j // 4] >> (24 * (j % 4))) & MASK24 for j in range(CORRELATIONS)]
        return cls(accumulators=accumulators, **values)


def frames(word):
    return [(word >> (32 * frame)) & MASK32 for frame in range(3)]


# ----------------------------------------------------------------------------
# Visit
# ----------------------------------------------------------------------------

@dataclass
class VisitResult:
    state: ChannelState
    epoch: int
    record: list
    pair: tuple
    fetched: tuple = ()


def check_limits(state, length, window):
    if not 64 <= length <= 4096:
        raise ModelError(f"code length {length} is outside 64 to 4096")
    if state.code_rate > CODE_RATE_LIMIT:
        raise ModelError(f"code rate {state.code_rate} is above {CODE_RATE_LIMIT}")
    if not 0 <= state.code_phase < length << 16:
        raise ModelError(f"code phase {state.code_phase} is outside the code")
    if window * state.code_rate >= length << 16:
        raise ModelError("more than one epoch can fall in a visit")


def visit(state, samples, words, length, lanes=LANES):
    window = LANE_CYCLES * lanes
    check_limits(state, length, window)
    fetched = fetch_words(state.code_phase, state.spacing, length)

    # Lane products
    products = []
    for k in range(window):
        i, q = samples[k]
        wiped_i, wiped_q = wipe_off(i, q, (state.carrier_phase + k * state.carrier_rate) & MASK32)
        sc, ss = subcarrier_values((state.subcarrier_phase + k * state.subcarrier_rate) & MASK24)
        bands = sidebands(wiped_i, wiped_q, sc, ss)
        chips = tap_chips(state.code_phase + k * state.code_rate, state.spacing, length)
        values = [chip_value(chip, fetched, words) for chip in chips]
        products.append([v * bands[2 * band + part]
                         for band in (0, 1) for v in values for part in (0, 1)])

    # Epoch and dump split
    epoch = find_epoch(state.code_phase, state.code_rate, length, window)
    counter, dumps = state.epoch_count, False
    if epoch is not None:
        counter, dumps = count_epoch(state.epoch_count, state.dump_period)
    record = None
    if dumps:
        end, restart = dump_bounds(epoch, lanes)
        dumped = add24(state.accumulators, column_sums(products, 0, end))
        record = [dump_result(value, state.dump_shift) for value in dumped]
        accumulators = column_sums(products, restart, window)
    else:
        accumulators = add24(state.accumulators, column_sums(products, 0, window))

    # Write-back
    new_state = replace(
        state,
        carrier_phase=(state.carrier_phase + window * state.carrier_rate) & MASK32,
        code_phase=(state.code_phase + window * state.code_rate) % (length << 16),
        subcarrier_phase=(state.subcarrier_phase + window * state.subcarrier_rate) & MASK24,
        epoch_count=counter,
        accumulators=accumulators)
    return VisitResult(new_state, epoch, record,
                       fetch_pair(state.code_phase, state.spacing, length), fetched)


# ----------------------------------------------------------------------------
# Records and snapshots
# ----------------------------------------------------------------------------

def pack_record(results):
    return [(results[2 * i] & 0xFFFF) | ((results[2 * i + 1] & 0xFFFF) << 16) for i in range(10)]


def snapshot_word(state, window_number):
    return (state.carrier_phase
            | state.code_phase << 32
            | state.epoch_count << 60
            | (window_number & 0xFFFF) << 68)


# ----------------------------------------------------------------------------
# Chip: host writes and passes
# ----------------------------------------------------------------------------

class Correlator:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.code_length = [1022] * CODES
        self.code_memory = [0] * (CODES * CODE_REGION)
        self.state = [[0] * 8 for _ in range(CHANNELS)]
        self.config = [0] * CHANNELS
        self.write_register = [0, 0]

    def host_write(self, address, data):
        if 0x10 <= address <= 0x1F:
            self.code_length[address - 0x10] = data & 0xFFF
        elif 0x40 <= address < 0x40 + CHANNELS:
            self.config[address - 0x40] = data & 3
        elif 0x1000 <= address <= 0x17FF:
            self.code_memory[address - 0x1000] = data
        elif 0x4000 <= address < 0x4000 + 32 * CHANNELS:
            self.state_write(address - 0x4000, data)

    def state_write(self, offset, data):
        channel, word, frame = offset >> 5, (offset >> 2) & 7, offset & 3
        if frame < 2:
            self.write_register[frame] = data
            return
        if frame == 3:
            return
        value = self.write_register[0] | self.write_register[1] << 32 | data << 64
        if self.config[channel] & 1:
            if word >= 3:
                return
            mask = field_mask(word, ("host",))
            value = (self.state[channel][word] & ~mask) | (value & mask)
        self.state[channel][word] = value

    def channels(self, frontend):
        return [channel for channel in range(CHANNELS)
                if self.config[channel] & 1 and self.config[channel] >> 1 == frontend]

    def code(self, number):
        length = self.code_length[number] + 1
        base = CODE_REGION * number
        return self.code_memory[base:base + code_words(length)], length

    def run_window(self, frontend, window_number, nibbles):
        samples = [decode_sample(nibble) for nibble in nibbles]
        visits = []
        for channel in self.channels(frontend):
            state = ChannelState.from_words(self.state[channel])
            words, length = self.code(state.code_number)
            result = visit(state, samples, words, length, self.lanes)
            self.state[channel] = result.state.to_words()
            visits.append((channel, snapshot_word(state, window_number), result))
        return visits

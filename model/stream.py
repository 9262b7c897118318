import arith

# PACKET TYPES
TYPE_PULSE = 1
TYPE_CONFIGURATION = 2
TYPE_STEERING = 3

# REGISTERS
RESET_VALUES = {"gate_count": 256, "dwell_length": 16, "lambda": 32768, "delta": 65536}

REGISTERS = {
    0x01: ("gate_count", 1, 256),
    0x02: ("dwell_length", 16, 64),
    0x03: ("lambda", 16384, 32768),
    0x04: ("delta", 1, 2**32 - 1),
}

# A write with bit 0 set makes the next pulse packet pulse 0 of a new dwell
ADDRESS_RESTART = 0x08

TABLE_WORDS = 64
VECTORS = 16
CHANNELS = 8
BEATS_PER_GATE = 3
BEATS_PER_GATE_OUT = 8
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_type(data):
    return (data >> 60) & 0xF


def sample_of(beats):
    """Eight (I, Q) pairs from the three beats of one gate."""
    word = beats[0] | beats[1] << 64 | beats[2] << 128
    sample = []
    for channel in range(CHANNELS):
        field = (word >> (24 * channel)) & 0xFFFFFF
        sample.append((signed(field, 12), signed(field >> 12, 12)))
    return sample


def beats_of(sample):
    """The three beats that carry eight (I, Q) pairs."""
    word = 0
    for channel, (real, imag) in enumerate(sample):
        word |= ((real & 0xFFF) | (imag & 0xFFF) << 12) << (24 * channel)
    return [(word >> (64 * beat)) & MASK64 for beat in range(BEATS_PER_GATE)]


def vectors_of(table):
    """Sixteen steering vectors of eight (re, im) elements from the 64 table words."""
    vectors = []
    for vector in range(VECTORS):
        elements = []
        for element in range(CHANNELS):
            word = table[4 * vector + element // 2]
            if word is None:
                raise ValueError(f"steering word {4 * vector + element // 2} is used before it is written")
            half = (word >> (32 * (element % 2))) & 0xFFFFFFFF
            elements.append((signed(half, 16), signed(half >> 16, 16)))
        vectors.append(elements)
    return vectors


def output_beats(powers):
    """Eight output words of one gate from its 16 binary32 powers."""
    return [powers[2 * beat] | powers[2 * beat + 1] << 32 for beat in range(BEATS_PER_GATE_OUT)]


class Dwell:
    """What one dwell ran with, kept for the tests and the vector writer."""

    def __init__(self, config, table):
        self.config = dict(config)
        self.table = table
        self.pulses = 0
        self.scalar = None
        self.powers = []


class Stream:
    """Input beats in, output beats out, in stream order.

    Resets are events between beats: core_reset() and link_down() act as the
    specification's Resets section says, without the timing behind them.
    """

    def __init__(self, arithmetic=arith):
        self.arithmetic = arithmetic
        self.table = [None] * TABLE_WORDS
        self.states = {}
        self.output = []
        self.dwells = []
        self.counts = {}
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.pending = dict(RESET_VALUES)
        self.active = dict(RESET_VALUES)
        self.pulse = 0
        self.scalar = None
        self.dwell = None
        self.mode = "drop"

    def link_down(self):
        """Input reset alone: an open pulse is zero-filled and counts, any other packet ends."""
        if self.mode == "pulse":
            self._finish_pulse()
        self.mode = "drop"

    # PARSER
    def beat(self, data, last):
        data &= MASK64
        if self.mode == "drop":
            if last:
                self.mode = "header"
        elif self.mode == "header":
            self._header(data, last)
        elif self.mode == "pulse":
            self._sample_beat(data, last)
        elif self.mode == "configuration":
            self._configuration_beat(data)
            if last:
                self.mode = "header"
        elif self.mode == "steering":
            self.table[self.address] = data
            self.address = (self.address + 1) % TABLE_WORDS
            if last:
                self.mode = "header"

    def run(self, beats):
        for data, last in beats:
            self.beat(data, last)
        return self.output

    def _header(self, data, last):
        kind = header_type(data)
        if kind == TYPE_PULSE:
            self._start_pulse()
            if last:
                self._finish_pulse()
                return
            self.mode = "pulse"
        elif kind == TYPE_CONFIGURATION:
            self.mode = "header" if last else "configuration"
        elif kind == TYPE_STEERING:
            self.address = data & (TABLE_WORDS - 1)
            self.mode = "header" if last else "steering"
        else:
            self.mode = "header" if last else "drop"

    def _configuration_beat(self, data):
        address = (data >> 56) & 0xFF
        value = data & 0xFFFFFFFF
        if address == ADDRESS_RESTART:
            if value & 1:
                self.pulse = 0
            return
        if address not in REGISTERS:
            return
        name, low, high = REGISTERS[address]
        if low <= value <= high:
            self.pending[name] = value

    # PULSES
    def _start_pulse(self):
        if self.pulse == 0:
            self.active = dict(self.pending)
            self.scalar = self.arithmetic.d_first(self.active["delta"], self.active["lambda"])
            self.dwell = Dwell(self.active, None)
            self.dwells.append(self.dwell)
        else:
            self.scalar = self.arithmetic.d_next(self.scalar, self.active["lambda"])
        if self.pulse == self.active["dwell_length"] - 1:
            self.dwell.table = list(self.table)
        self.samples = []

    def _sample_beat(self, data, last):
        self.samples.append(data)
        if len(self.samples) == BEATS_PER_GATE * self.active["gate_count"]:
            self._finish_pulse()
            self.mode = "header" if last else "drop"
        elif last:
            self._finish_pulse()
            self.mode = "header"

    def _finish_pulse(self):
        gates = self.active["gate_count"]
        words = self.samples + [0] * (BEATS_PER_GATE * gates - len(self.samples))
        for gate in range(gates):
            sample = sample_of(words[BEATS_PER_GATE * gate:BEATS_PER_GATE * gate + BEATS_PER_GATE])
            start = self.arithmetic.identity_state() if self.pulse == 0 else self.states[gate]
            self.states[gate], counts = self.arithmetic.update(start, sample, self.scalar)
            for name, count in counts.items():
                self.counts[name] = self.counts.get(name, 0) + count
        self.samples = []
        self.dwell.pulses += 1
        self.pulse += 1
        if self.pulse == self.active["dwell_length"]:
            self._scan()
            self.pulse = 0

    def _scan(self):
        vectors = vectors_of(self.dwell.table)
        self.dwell.scalar = self.scalar
        gates = self.active["gate_count"]
        for gate in range(gates):
            powers = self.arithmetic.scan(self.states[gate], vectors, self.scalar)
            self.dwell.powers.append(list(powers))
            words = output_beats(powers)
            for beat, word in enumerate(words):
                last = gate == gates - 1 and beat == BEATS_PER_GATE_OUT - 1
                self.output.append((word, last))

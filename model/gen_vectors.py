#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

import arith
import stream

# STIMULUS WORDS
# {op[3:0], tag[3:0], last[3:0], data[63:0]}, 19 hex digits a line
OP_BEAT = 0x0
OP_IDLE = 0x1           # data: clk_in cycles with tvalid low
OP_WAIT_OUT = 0x2       # data: index of the expected word that the checker must reach
OP_RESET = 0x3          # data: reset fields, see reset()
OP_RESUME = 0x4         # the source restarts here after its own reset
OP_MODE = 0x5           # data: {setting[63:56], value}
OP_END = 0xE

# EXPECTED WORDS
# {op[3:0], tag[3:0], last[3:0], data[63:0]}
OUT_BEAT = 0x0
OUT_RESET = 0x1         # a core reset abandons what is left before this mark
OUT_END = 0xE

# BEAT TAGS
TAG_UPDATE_FIRST = 1    # first beat of gate 8 in a middle pulse
TAG_UPDATE_LAST = 2     # first beat of gate 40 in the same pulse
TAG_DWELL = 3           # dwell from idle: pulse 0 header, and its output tlast
TAG_DWELL_NEXT = 4      # dwell that follows another back to back
TAG_LOOP_ONE_FIRST = 5  # gate 0 beats for the same-gate loop with one gate
TAG_LOOP_ONE_LAST = 6
TAG_LOOP_TWO_FIRST = 7  # the same with two gates
TAG_LOOP_TWO_LAST = 8
TAG_PAIR_FIRST = 9      # gate 0 beats for the two-gate interval of a dwell from idle
TAG_PAIR_LAST = 10
TAG_TRIGGER = 15        # a reset armed by OP_RESET fires from this beat's transfer

# MODE SETTINGS
MODE_SOURCE_VECTOR = 1  # the vector on which every gate must peak
MODE_INPUT_GAPS = 2     # percent of cycles with tvalid held low
MODE_OUTPUT_READY = 3   # percent of cycles with m_axis_tready high
MODE_OUTPUT_STALLS = 4  # longest run of low m_axis_tready, in clk_core cycles
MODE_OUTPUT_PAUSE = 5   # m_axis_tready low for this many clk_core cycles, from now

# RESET FIELDS
RESET_CORE = 1
RESET_INPUT = 2
RESET_BOTH = 3
ORDER_TOGETHER = 0
ORDER_INPUT_FIRST = 1
ORDER_CORE_FIRST = 2

MASK64 = (1 << 64) - 1
STIMULUS_WORDS = 16384  # array sizes in the testbench
EXPECTED_WORDS = 4096


def header(kind, low=0):
    return (kind & 0xF) << 60 | low


def write(address, value):
    return (address & 0xFF) << 56 | (value & 0xFFFFFFFF)


# STEERING TABLE
def steering_table(first_sine=-0.25, last_sine=0.8, gain=1.0):
    """Sixteen elevation vectors of a half-wavelength array, 1.0 = 16384, as 64 table words."""
    words = []
    for vector in range(stream.VECTORS):
        sine = first_sine + (last_sine - first_sine) * vector / (stream.VECTORS - 1)
        elements = []
        for channel in range(stream.CHANNELS):
            value = gain * cmath.exp(1j * math.pi * channel * sine)
            real = max(-32768, min(32767, round(16384 * value.real)))
            imag = max(-32768, min(32767, round(16384 * value.imag)))
            elements.append((imag & 0xFFFF) << 16 | (real & 0xFFFF))
        words += [elements[2 * m] | elements[2 * m + 1] << 32 for m in range(4)]
    return words


def half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def angle_table(first_degrees=-60, step_degrees=8):
    """Sixteen vectors at evenly spaced elevation angles, each part rounded half away from zero."""
    words = []
    for vector in range(stream.VECTORS):
        sine = math.sin(math.radians(first_degrees + step_degrees * vector))
        elements = []
        for channel in range(stream.CHANNELS):
            value = 16384 * cmath.exp(1j * math.pi * channel * sine)
            elements.append((half_away(value.imag) & 0xFFFF) << 16 | (half_away(value.real) & 0xFFFF))
        words += [elements[2 * m] | elements[2 * m + 1] << 32 for m in range(4)]
    return words


# SAMPLES
def clip12(value):
    return max(-2048, min(2047, int(round(value))))


class Scene:
    """Echoes from a few elevations per gate plus receiver noise."""

    def __init__(self, rng, table, gates, noise=20.0, echoes=2, amplitude=(40, 400)):
        self.rng = rng
        self.noise = noise
        self.vectors = [[complex(real, imag) / 16384 for real, imag in vector] for vector in stream.vectors_of(table)]
        self.echoes = []
        for _ in range(gates):
            gate_echoes = []
            for _ in range(rng.randint(0, echoes)):
                gate_echoes.append((rng.randrange(stream.VECTORS), rng.uniform(*amplitude), rng.uniform(-0.6, 0.6)))
            self.echoes.append(gate_echoes)
        self.pulse = 0

    def samples(self):
        """One pulse: eight (I, Q) pairs for each gate."""
        result = []
        for gate_echoes in self.echoes:
            field = [complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise)) for _ in range(stream.CHANNELS)]
            for vector, amplitude, doppler in gate_echoes:
                phase = cmath.exp(1j * (doppler * self.pulse + self.rng.uniform(-0.3, 0.3)))
                for channel in range(stream.CHANNELS):
                    field[channel] += amplitude * phase * self.vectors[vector][channel]
            result.append([(clip12(value.real), clip12(value.imag)) for value in field])
        self.pulse += 1
        return result


class StrongSource(Scene):
    """One echo of a given amplitude per gate, all on one vector."""

    def __init__(self, rng, table, vector, amplitudes, noise=45.0):
        super().__init__(rng, table, len(amplitudes), noise=noise, echoes=0)
        self.echoes = [[(vector, amplitude, 0.37)] for amplitude in amplitudes]


# SCENARIO
class Scenario:
    """Stimulus and expected words of one run, with the model fed as the block will see the stream."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = stream.Stream()
        self.stimulus = []
        self.expected = []
        self.taken = 0
        self.noisy = False

    # Low level
    def op(self, op, data=0, tag=0, last=False):
        self.stimulus.append((op, tag, int(last), data & MASK64))

    def beat(self, data, last=False, tag=0, seen=True):
        self.op(OP_BEAT, data, tag, last)
        if seen:
            self.model.beat(data, last)
            self.collect()

    def collect(self):
        for word, last in self.model.output[self.taken:]:
            self.expected.append((OUT_BEAT, 0, int(last), word))
        self.taken = len(self.model.output)

    def tag_output_end(self, tag):
        op, _, last, word = self.expected[-1]
        assert op == OUT_BEAT and last
        self.expected[-1] = (op, tag, last, word)

    def idle(self, cycles):
        # The testbench counts an idle word down before it tests it, so 0 would idle for 2^32 cycles
        assert cycles > 0
        self.op(OP_IDLE, cycles)

    def wait_output(self):
        """Hold the source until every expected word so far has been checked."""
        self.op(OP_WAIT_OUT, len(self.expected))

    def wait_output_beats(self, count):
        self.op(OP_WAIT_OUT, len(self.expected) + count)

    def mode(self, setting, value):
        self.op(OP_MODE, setting << 56 | value)

    def hold_output(self):
        """Hold m_axis_tready low long enough for the block to have a beat waiting."""
        self.mode(MODE_OUTPUT_READY, 0)
        self.idle(40)

    # Packets
    def packet(self, words, tags=None, seen=True):
        tags = tags or {}
        for index, word in enumerate(words):
            self.beat(word, index == len(words) - 1, tags.get(index, 0), seen)

    def resync(self, style=0):
        """The first packet after a reset, which the parser drops."""
        if style == 0:
            self.packet([header(0)])
        elif style == 1:
            self.packet([header(stream.TYPE_PULSE)])
        else:
            self.packet([header(stream.TYPE_PULSE), header(stream.TYPE_CONFIGURATION), write(1, 2), header(stream.TYPE_STEERING)])

    def ignored(self, bits):
        """Random content for fields that the block must ignore, where the run asks for it."""
        return self.rng.getrandbits(bits) if self.noisy else 0

    def configuration(self, *writes):
        words = [header(stream.TYPE_CONFIGURATION, self.ignored(60))]
        words += [write(address, value) | self.ignored(24) << 32 for address, value in writes]
        self.packet(words)

    def setup(self, gates, dwell=16, forgetting=31457, delta=4000):
        self.configuration((1, gates), (2, dwell), (3, forgetting), (4, delta))

    def restart(self, value=1):
        self.configuration((stream.ADDRESS_RESTART, value))

    def steering(self, words, first=0):
        self.packet([header(stream.TYPE_STEERING, self.ignored(54) << 6 | first)] + list(words))

    def pulse(self, gate_samples, beats=None, extra=(), tags=None):
        words = [word for sample in gate_samples for word in stream.beats_of(sample)]
        if beats is not None:
            words = words[:beats]
        self.packet([header(stream.TYPE_PULSE, self.ignored(60))] + words + list(extra), tags)

    def dwell(self, scene, pulses, tags=None):
        """Pulse packets; tags maps (pulse, beat) to a tag."""
        tags = tags or {}
        for index in range(pulses):
            pulse_tags = {beat: tag for (number, beat), tag in tags.items() if number == index}
            self.pulse(scene.samples(), tags=pulse_tags)

    # Resets
    def reset(self, kind, trigger=False, offset=0, order=ORDER_TOGETHER, gap=0):
        """Arm a reset: from the next TAG_TRIGGER transfer, or at once with the source held until it ends.

        offset is in clk_core cycles, and the bench adds its seed to it. For ORDER_*_FIRST the
        second reset follows the first by gap clk_core cycles.
        """
        data = kind | int(trigger) << 4 | (offset & 0xFF) << 8 | (order & 0xFF) << 16 | (gap & 0xFF) << 24
        self.op(OP_RESET, data)

    def apply_reset(self, kind):
        """The model's side of a reset, at the point in the stream where the block acts on it."""
        if kind & RESET_CORE:
            self.model.core_reset()
            self.expected.append((OUT_RESET, 0, 0, 0))
        else:
            self.model.link_down()
            self.collect()

    def resume(self):
        self.op(OP_RESUME)

    # Output
    def write_files(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        self.op(OP_END)
        self.expected.append((OUT_END, 0, 0, 0))
        assert len(self.stimulus) <= STIMULUS_WORDS and len(self.expected) <= EXPECTED_WORDS, self.name
        for filename, words in (("stimulus.hex", self.stimulus), ("expected.hex", self.expected)):
            lines = [f"// Generated by model/gen_vectors.py for the run test={self.name}; do not edit."]
            lines += [f"{op:X}{tag:X}{last:X}{data:016X}" for op, tag, last, data in words]
            (folder / filename).write_text("\n".join(lines) + "\n")
        return len(self.stimulus), len(self.expected)


# RUNS
def workload(scenario):
    """A 16-pulse dwell of 48 gates from idle, input at full rate, output always ready."""
    table = steering_table()
    scenario.resync()
    scenario.steering(table)
    scenario.setup(48, forgetting=31457, delta=3000)
    scenario.idle(200)
    scene = Scene(scenario.rng, table, 48)
    tags = {(0, 0): TAG_DWELL, (8, 1 + 3 * 8): TAG_UPDATE_FIRST, (8, 1 + 3 * 40): TAG_UPDATE_LAST}
    scenario.dwell(scene, 16, tags)
    scenario.tag_output_end(TAG_DWELL)


def back_to_back(scenario):
    """Two dwells of 48 gates, the second sent right behind the first."""
    table = steering_table()
    scenario.resync()
    scenario.steering(table)
    scenario.setup(48, forgetting=32000, delta=2500)
    scenario.idle(200)
    scene = Scene(scenario.rng, table, 48)
    scenario.dwell(scene, 16)
    scenario.dwell(scene, 16, {(0, 0): TAG_DWELL_NEXT})
    scenario.tag_output_end(TAG_DWELL_NEXT)


# Each register's first illegal value on either side, written last so that taking one would show
ILLEGAL_WRITES = [(1, 0), (1, 257), (2, 15), (2, 65), (3, 16383), (3, 32769), (4, 0), (0, 1), (5, 1)]


def configuration(scenario):
    """Writes at every pulse position, gate count and dwell length changes, a short first pulse, and the table hold."""
    rng = scenario.rng
    scenario.noisy = True
    first_table = steering_table()
    second_table = steering_table(-0.5, 0.5)
    third_table = steering_table(0.0, 0.95, gain=0.75)
    fourth_table = steering_table(-0.9, 0.9)
    scenario.resync()
    scenario.steering(first_table)

    # Dwell 1: a write ahead of every pulse, all but the first pending
    scene = Scene(rng, first_table, 5)
    for position in range(16):
        if position == 0:
            scenario.configuration((1, 3), (2, 16), (3, 32000), (4, 500))
        else:
            writes = [(1, 5 if position % 3 else 4), (2, 17), (3, 30000 + 37 * position), (4, 300 + position)]
            writes.insert(rng.randrange(len(writes) + 1), rng.choice([(1, 0), (1, 257), (2, 15), (2, 65), (3, 16383),
                                                                       (3, 32769), (4, 0), (0, 9), (5, 20), (0xFF, 1)]))
            rng.shuffle(writes)
            scenario.configuration(*writes)
        scenario.pulse(scene.samples()[:3])
    # Table written behind the last pulse header, so it waits for this dwell's scan
    scenario.steering(second_table)
    scenario.configuration((1, 5), (2, 17), (3, 30600), (4, 310), *ILLEGAL_WRITES)

    # Dwell 2: 5 gates, 17 pulses, short first pulse, writes still pending from here on
    scene = Scene(rng, second_table, 5)
    scenario.pulse(scene.samples(), beats=5)
    for position in range(1, 17):
        if position == 16:
            scenario.steering(third_table)
        if position % 4 == 1:
            scenario.configuration((1, 2), (2, 16), (3, 16384 + 1000 * position))
        scenario.pulse(scene.samples())
    scenario.steering(fourth_table, first=rng.randrange(64))

    # Dwell 3: 2 gates with the table written after dwell 2's last pulse
    scenario.configuration((3, 16384), (4, 2**32 - 1), *ILLEGAL_WRITES)
    scene = Scene(rng, fourth_table, 2)
    scenario.dwell(scene, 16)

    # Dwell 4 and 5: the limits of lambda and delta
    scenario.configuration((3, 32768), (4, 1), *ILLEGAL_WRITES)
    scenario.dwell(scene, 16)
    scenario.configuration((1, 1), (2, 64), (3, 16384), (4, 2**32 - 1), *ILLEGAL_WRITES)
    scene = Scene(rng, fourth_table, 1)
    scenario.dwell(scene, 64)


def malformed(scenario):
    """Unknown types, short pulses and extra beats between the pulses of two dwells."""
    rng = scenario.rng
    scenario.noisy = True
    table = steering_table()
    scenario.resync(2)
    # 70 words from word 60 wrap twice over words 60 to 1
    junk = [rng.getrandbits(64) for _ in range(6)]
    scenario.steering(junk + table, first=58)
    scenario.steering([], first=5)
    scenario.configuration()
    scenario.setup(4, forgetting=30000, delta=800)
    scenario.configuration((0, 3), (6, 7), (1, 300), (2, 100), (0x81, 2), *ILLEGAL_WRITES)
    scene = Scene(rng, table, 4)

    def unknown():
        kind = rng.choice([0] + list(range(4, 16)))
        length = rng.choice([0, 0, 1, 3, 12])
        words = [header(kind, rng.getrandbits(60))]
        words += [header(rng.choice([1, 2, 3]), rng.getrandbits(60)) for _ in range(length)]
        scenario.packet(words)

    for dwell in range(2):
        for position in range(16):
            unknown()
            samples = scene.samples()
            choice = (position + 5 * dwell) % 8
            if choice == 1:
                scenario.pulse(samples, beats=0)
            elif choice == 2:
                scenario.pulse(samples, beats=7)
            elif choice == 3:
                scenario.pulse(samples, beats=6)
            elif choice == 4:
                extra = [header(rng.choice([1, 2, 3]), rng.getrandbits(60)) for _ in range(3)]
                scenario.pulse(samples, extra=extra)
            elif choice == 5:
                scenario.pulse(samples, extra=[rng.getrandbits(64) for _ in range(50)])
            elif choice == 6:
                scenario.pulse(samples, beats=11)
            else:
                scenario.pulse(samples)
            if position == 7:
                scenario.packet([header(stream.TYPE_CONFIGURATION)])
                scenario.packet([header(stream.TYPE_STEERING, 9)])
        scenario.wait_output()


def reset_core(scenario):
    """Core resets mid-pulse across a pointer transfer, during output, and while idle."""
    rng = scenario.rng
    table = steering_table()
    scenario.resync(1)
    scenario.steering(table)
    scenario.setup(6)
    scene = Scene(rng, table, 8)
    scenario.dwell(scene, 16)
    scenario.wait_output()

    for offset in range(8):
        # Interrupted pulse: many beats remain after the trigger, so its tlast comes after tready is back
        scenario.setup(8)
        scenario.reset(RESET_CORE, trigger=True, offset=offset)
        scenario.pulse(scene.samples())
        packet = [header(stream.TYPE_PULSE)] + [word for sample in scene.samples() for word in stream.beats_of(sample)]
        trigger = 1 + offset % 3
        # Beats after the trigger look like headers, so that a parser which fails to drop them is seen
        for index in range(trigger + 1, len(packet)):
            packet[index] = header(1 + index % 2, packet[index] & ((1 << 60) - 1))
        scenario.packet(packet[:trigger + 1], tags={trigger: TAG_TRIGGER})
        scenario.apply_reset(RESET_CORE)
        for index in range(trigger + 1, len(packet)):
            scenario.beat(packet[index], index == len(packet) - 1)
        scenario.setup(2, forgetting=31000 + offset, delta=2000)
        scenario.dwell(Scene(rng, table, 2), 16)
        scenario.wait_output()

    # During an output packet, with the output slowed
    scenario.mode(MODE_OUTPUT_READY, 60)
    scenario.setup(8)
    scenario.dwell(scene, 16)
    scenario.wait_output_beats(-64 + 12)
    scenario.hold_output()
    scenario.reset(RESET_CORE)
    scenario.apply_reset(RESET_CORE)
    scenario.resync()
    scenario.mode(MODE_OUTPUT_READY, 100)
    scenario.setup(3)
    scenario.dwell(Scene(rng, table, 3), 16)
    scenario.wait_output()

    # While idle
    scenario.idle(100)
    scenario.reset(RESET_CORE)
    scenario.apply_reset(RESET_CORE)
    scenario.resync(1)
    scenario.setup(2)
    scenario.dwell(Scene(rng, table, 2), 16)


def reset_input(scenario):
    """Input resets mid-pulse, mid-configuration, during output and while idle; the core keeps its dwell."""
    rng = scenario.rng
    table = steering_table()
    gates = 12
    drain = 400
    zero = [(0, 0)] * 8
    scenario.resync()
    scenario.steering(table)
    scenario.setup(gates, dwell=16)
    scene = Scene(rng, table, gates)
    events = 0

    # Interrupted first and last pulses show whether the open pulse is completed, since a zero
    # sample elsewhere leaves the state as it was.
    interrupted = [(4, 8, 12, 15), (0, 6, 15)]
    for dwell in range(2):
        for position in range(16):
            samples = scene.samples()
            if position in interrupted[dwell]:
                # Two gates are sent and left to drain, so that every beat which may still be lost is zero
                words = [word for sample in samples[:2] + [zero] * (gates - 2) for word in stream.beats_of(sample)]
                trigger = 6 + 3 + 3 * (events % 3)
                scenario.reset(RESET_INPUT, trigger=True, offset=events)
                scenario.packet([header(stream.TYPE_PULSE)] + words[:6])
                scenario.idle(drain)
                for index in range(6, trigger + 1):
                    scenario.beat(words[index], tag=TAG_TRIGGER if index == trigger else 0)
                scenario.apply_reset(RESET_INPUT)
                for index in range(trigger + 1, len(words)):
                    scenario.beat(words[index], index == len(words) - 1, seen=False)
                scenario.resume()
                scenario.resync(events % 3)
                events += 1
            else:
                scenario.pulse(samples)
            if dwell == 0 and position == 9:
                # Every write after the drain repeats the same value, so the count that lands before the reset does not matter
                scenario.reset(RESET_INPUT, trigger=True, offset=events)
                scenario.packet([header(stream.TYPE_CONFIGURATION), write(1, gates), write(3, 30500)])
                scenario.idle(drain)
                for index in range(20):
                    scenario.beat(write(3, 30500), tag=TAG_TRIGGER if index == 10 else 0, seen=index <= 10)
                scenario.apply_reset(RESET_INPUT)
                scenario.beat(write(1, gates), True, seen=False)
                scenario.resume()
                scenario.resync(events % 3)
                events += 1
        if dwell == 0:
            # During the scan of dwell 0's last gate. Gates are scanned as their last update ends, so
            # only that gate's first power shows that the parser has taken the whole pulse.
            scenario.wait_output_beats(-7)
            scenario.reset(RESET_INPUT)
            scenario.apply_reset(RESET_INPUT)
            scenario.resume()
            scenario.resync(1)
            scenario.wait_output()
    scenario.wait_output()

    # While idle between pulses of a dwell
    scenario.setup(3, dwell=16)
    scene = Scene(rng, table, 3)
    scenario.dwell(scene, 5)
    scenario.idle(drain)
    scenario.reset(RESET_INPUT)
    scenario.apply_reset(RESET_INPUT)
    scenario.resume()
    scenario.resync(2)
    scenario.dwell(scene, 11)


def reset_both(scenario):
    """Both resets in either order and together, mid-pulse, during output, and while idle."""
    rng = scenario.rng
    table = steering_table()
    scenario.resync(1)
    scenario.steering(table)
    scenario.setup(8)
    scene = Scene(rng, table, 8)
    scenario.dwell(scene, 16)
    scenario.wait_output()

    events = [(ORDER_TOGETHER, 0), (ORDER_INPUT_FIRST, 1), (ORDER_INPUT_FIRST, 3), (ORDER_CORE_FIRST, 1),
              (ORDER_CORE_FIRST, 4), (ORDER_TOGETHER, 0)]
    for number, (order, gap) in enumerate(events):
        scenario.setup(8)
        scenario.reset(RESET_BOTH, trigger=True, offset=number, order=order, gap=gap)
        scenario.pulse(scene.samples())
        packet = [header(stream.TYPE_PULSE)] + [word for sample in scene.samples() for word in stream.beats_of(sample)]
        scenario.packet(packet[:3], tags={2: TAG_TRIGGER})
        scenario.apply_reset(RESET_BOTH)
        for index in range(3, len(packet)):
            scenario.beat(packet[index], index == len(packet) - 1, seen=False)
        scenario.resume()
        scenario.resync(number % 3)
        scenario.setup(2, forgetting=30000 + number, delta=1500)
        scenario.dwell(Scene(rng, table, 2), 16)
        scenario.wait_output()

    # During an output packet
    scenario.mode(MODE_OUTPUT_READY, 50)
    scenario.setup(6)
    scenario.dwell(Scene(rng, table, 6), 16)
    scenario.wait_output_beats(-48 + 20)
    scenario.hold_output()
    scenario.reset(RESET_BOTH, order=ORDER_CORE_FIRST, gap=2)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    scenario.mode(MODE_OUTPUT_READY, 100)
    scenario.setup(2)
    scenario.dwell(Scene(rng, table, 2), 16)
    scenario.wait_output()

    # While idle
    scenario.idle(50)
    scenario.reset(RESET_BOTH, order=ORDER_INPUT_FIRST, gap=5)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync(2)
    scenario.setup(4)
    scenario.dwell(Scene(rng, table, 4), 16)


def small_gates(scenario):
    """Gate counts 1 and 2, where the same gate comes round before its write, and a 64-pulse dwell."""
    rng = scenario.rng
    table = steering_table()
    scenario.resync()
    scenario.steering(table)
    scenario.setup(1, forgetting=31000, delta=1000)
    scenario.dwell(Scene(rng, table, 1), 16, {(4, 1): TAG_LOOP_ONE_FIRST, (12, 1): TAG_LOOP_ONE_LAST})
    scenario.setup(2, forgetting=31500, delta=1200)
    scenario.dwell(Scene(rng, table, 2), 16, {(4, 1): TAG_LOOP_TWO_FIRST, (12, 1): TAG_LOOP_TWO_LAST})
    scenario.setup(3, dwell=64, forgetting=32500, delta=800)
    scenario.dwell(Scene(rng, table, 3), 64)
    scenario.setup(2, dwell=16)
    scenario.dwell(Scene(rng, table, 2), 16)


def full_gates(scenario):
    """256 gates, dwell length 16."""
    table = steering_table()
    scenario.resync()
    scenario.steering(table)
    scenario.setup(256, forgetting=31457, delta=3000)
    scenario.dwell(Scene(scenario.rng, table, 256, echoes=1), 16)


def backpressure(scenario):
    """Random input gaps, random tready and long output stalls, and a table write that two scans hold."""
    rng = scenario.rng
    table = steering_table()
    scenario.mode(MODE_INPUT_GAPS, 30)
    scenario.mode(MODE_OUTPUT_READY, 45)
    scenario.mode(MODE_OUTPUT_STALLS, 1500)
    scenario.resync()
    scenario.steering(table)
    scenario.setup(8, forgetting=31000, delta=2000)
    scene = Scene(rng, table, 8)
    scenario.dwell(scene, 16)
    scenario.steering(steering_table(-0.5, 0.6))
    scenario.setup(6, forgetting=30000, delta=1000)
    scenario.dwell(scene, 16)
    scenario.mode(MODE_INPUT_GAPS, 0)
    scenario.dwell(Scene(rng, table, 6), 16)

    # Output held from one to four beats before the end of a dwell's second-last gate, so that
    # the last gate's powers wait while the next dwell reaches its last pulse. A table written
    # behind that pulse's header must wait for the next dwell's scan as well.
    scenario.mode(MODE_OUTPUT_READY, 100)
    scenario.mode(MODE_OUTPUT_STALLS, 0)
    scenario.setup(2, forgetting=31500, delta=1500)
    scene = Scene(rng, table, 2)
    tables = [steering_table(-0.4, 0.7), table]
    for queued in range(1, 5):
        scenario.dwell(scene, 16)
        scenario.wait_output_beats(-(stream.BEATS_PER_GATE_OUT + queued))
        scenario.mode(MODE_OUTPUT_PAUSE, 2500)
        scenario.dwell(scene, 16)
        scenario.steering(tables[queued % 2])
    scenario.dwell(scene, 16)


def strong_source(scenario):
    """A source of 500 to 2000 LSB on one vector over noise, at lambda 1 and 0.9375."""
    table = steering_table()
    vector = 6
    scenario.mode(MODE_SOURCE_VECTOR, vector)
    scenario.resync()
    scenario.steering(table)
    # Loading at ten times the noise power of 45 LSB per part
    scenario.setup(4, forgetting=32768, delta=20250)
    scenario.dwell(StrongSource(scenario.rng, table, vector, [500, 1000, 1500, 2000]), 16)
    scenario.setup(4, forgetting=30720, delta=20250)
    scenario.dwell(StrongSource(scenario.rng, table, vector, [2000, 1200, 700, 500]), 16)
    for dwell in scenario.model.dwells:
        for powers in dwell.powers:
            peak = max(range(stream.VECTORS), key=lambda index: arith.binary32_value(powers[index]))
            assert peak == vector, f"the model peaks at vector {peak}, not at the source's {vector}"


# Output holds of the scan handover run, in clk_core cycles
HANDOVER_FIRST_PAUSE = 1308
HANDOVER_STEPS = 16
HANDOVER_HELD_BEATS = 11


def scan_handover(scenario):
    """The header of a dwell's last pulse taken around the cycle in which the previous dwell's scan ends.

    The run starts from both resets, so that the bench can append it to another run. Each pair of
    dwells holds the output of the first while the second is sent, one clk_core cycle longer at each
    step, and a table written behind the second dwell's last pulse must wait for that dwell's scan.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    tables = [steering_table(-0.5, 0.6), table]
    scenario.steering(table)
    scenario.setup(2, forgetting=31000, delta=1500)
    scene = Scene(rng, table, 2, echoes=1, amplitude=(200, 800))
    for step in range(HANDOVER_STEPS):
        scenario.dwell(scene, 16)
        scenario.wait_output_beats(-HANDOVER_HELD_BEATS)
        scenario.mode(MODE_OUTPUT_PAUSE, HANDOVER_FIRST_PAUSE + step)
        scenario.dwell(scene, 16)
        scenario.steering(tables[step % 2])
        scenario.wait_output()


# Spacing of the second pulse of each pair, in clk_in cycles with tvalid low after the first
SAME_GATE_GAPS = [28, 29, 30, 31, 32, 33]
SAME_GATE_REST = 120


def same_gate(scenario):
    """Two gates from idle for the interval, then one gate with each pulse arriving as the previous write-back ends.

    The run starts from both resets, so that the bench can append it to another run. In the
    one-gate dwells the pulses come in pairs. The second pulse of a pair is sent so that its
    first beat reaches the engine in one of the cycles in which the first pulse's update is
    written back, and the samples are strong enough that most updates move the exponent.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    scenario.setup(2, forgetting=31000, delta=1000)
    scenario.idle(200)
    scenario.dwell(Scene(rng, table, 2), 16, {(4, 1): TAG_PAIR_FIRST, (12, 1): TAG_PAIR_LAST})
    scenario.wait_output()

    scenario.setup(1, forgetting=32768, delta=20)
    step = 0
    for _ in range(8):
        scene = Scene(rng, table, 1, noise=400.0, amplitude=(100, 300))
        for _ in range(8):
            scenario.pulse(scene.samples())
            scenario.idle(SAME_GATE_GAPS[step % len(SAME_GATE_GAPS)])
            scenario.pulse(scene.samples())
            scenario.idle(SAME_GATE_REST)
            step += 1
        scenario.wait_output()


def small_back_to_back(scenario):
    """Gate counts 1, 2 and 3, each in two dwells sent back to back at full rate.

    The next dwell's pulse 0 of a gate arrives while the gate's last-pulse state waits for
    its scan or is being scanned, and pulse 0 reads no state. The run starts from both
    resets, so that the bench can append it to another run.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    table = steering_table()
    scenario.resync()
    scenario.steering(table)
    for gates, forgetting, delta in ((1, 31000, 900), (2, 31500, 1100), (3, 32000, 1300)):
        scenario.setup(gates, forgetting=forgetting, delta=delta)
        scenario.dwell(Scene(rng, table, gates), 16)
        scenario.dwell(Scene(rng, table, gates), 16)
    scenario.wait_output()


# Output pause of the held scan end run, in clk_core cycles. It starts with the first dwell's
# last beats unchecked and grows by one cycle a step. The first pause puts the meeting of the
# scan end and the last header near the middle of the sweep.
HELD_SCAN_END_BEATS = 4
HELD_SCAN_END_FIRST_PAUSE = 1044
HELD_SCAN_END_STEPS = 12


def held_scan_end(scenario):
    """The header of a dwell's last pulse taken around the cycle in which the previous dwell's scan ends.

    The run starts from both resets, so that the bench can append it to another run. In each
    pair of two-gate dwells the output pauses once all but the first dwell's last four beats
    are checked. Its scan has then issued every column op and freed both gates, so the second
    dwell runs at full rate during the pause, and the first scan ends a fixed number of cycles
    after it. A table written behind the second dwell's last pulse must wait for that dwell's
    scan.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    tables = [steering_table(-0.5, 0.6), table]
    scenario.steering(table)
    scenario.setup(2, forgetting=31000, delta=1500)
    scene = Scene(rng, table, 2, echoes=1, amplitude=(200, 800))
    for step in range(HELD_SCAN_END_STEPS):
        scenario.dwell(scene, 16)
        scenario.wait_output_beats(-HELD_SCAN_END_BEATS)
        scenario.mode(MODE_OUTPUT_PAUSE, HELD_SCAN_END_FIRST_PAUSE + step)
        scenario.dwell(scene, 16)
        scenario.steering(tables[step % 2])
        scenario.wait_output()


# Output holds across a dwell boundary, in clk_core cycles, by the gate count of the dwell that
# ends there. Each hold outlasts the time that the next dwell's pulse 0 takes to reach a gate
# whose scan is stalled behind it.
HELD_BOUNDARY_PAUSE = {48: 2000, 2: 700, 1: 700}

# With 48 gates the last pulse's updates wait for their scans, so a hold from the dwell's last
# beat stalls the scans before the next header is taken and ends before it. The hold starts
# instead once six beats of the next pulse 0 are offered and all but the dwell's last 20 output
# beats are checked, about 126 clk_core cycles ahead of the header and after the last gate has
# its context. With 16 beats left the hold starts after the header, and with 24 the header
# waits until the hold ends.
HELD_BOUNDARY_BEATS = 6
HELD_BOUNDARY_LEFT = 20

# With 1 and 2 gates the hold starts at the dwell's last beat and the next dwell follows after
# these clk_in cycles, so that its header is taken before the scan starts, while the scan is
# stalled, and while the second gate waits for it.
HELD_BOUNDARY_OFFSETS = [0, 160, 300]


def held_boundary(scenario):
    """Back-to-back dwells of 48, 2 and 1 gates with m_axis_tready held low across every boundary.

    The run starts from both resets, so that the bench can append it to another run. The
    hold stalls the last scans of a dwell behind two output beats while the next dwell's
    pulse 0 begins, so its updates of those gates must wait for them. The gate count of the
    next group is written during pulse 5 of the last dwell before it.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    scenario.setup(48, forgetting=31800, delta=2800)
    scenario.idle(200)

    def dwell(gates, next_gates=None, held_gates=None):
        scene = Scene(rng, table, gates)
        for position in range(16):
            words = [header(stream.TYPE_PULSE)] + [word for sample in scene.samples() for word in stream.beats_of(sample)]
            for index, word in enumerate(words):
                if position == 0 and held_gates and index == HELD_BOUNDARY_BEATS:
                    scenario.wait_output_beats(-HELD_BOUNDARY_LEFT)
                    scenario.mode(MODE_OUTPUT_PAUSE, HELD_BOUNDARY_PAUSE[held_gates])
                scenario.beat(word, index == len(words) - 1)
            if position == 5 and next_gates:
                scenario.configuration((1, next_gates))

    def hold(gates, offset=0):
        scenario.mode(MODE_OUTPUT_PAUSE, HELD_BOUNDARY_PAUSE[gates])
        if offset:
            scenario.idle(offset)

    dwell(48)
    dwell(48, next_gates=2, held_gates=48)
    dwell(2, held_gates=48)
    for offset in HELD_BOUNDARY_OFFSETS:
        hold(2, offset)
        dwell(2, next_gates=1 if offset == HELD_BOUNDARY_OFFSETS[-1] else None)
    hold(2)
    dwell(1)
    for offset in HELD_BOUNDARY_OFFSETS:
        hold(1, offset)
        dwell(1)
    scenario.wait_output()


def check_scalar_per_pulse(dwell, pulses):
    """Giving any one pulse the scalar of a neighbouring pulse must change a power of the dwell.

    pulses holds each pulse's samples by gate. Only gates with a sample on the altered pulse
    are run again, since a zero sample leaves the state as it is.
    """
    d_values = arith.d_sequence(dwell.config["delta"], dwell.config["lambda"], dwell.pulses)
    vectors = stream.vectors_of(dwell.table)
    gates = range(len(pulses[0]))

    def powers(gate, scalars):
        state = arith.identity_state()
        for samples, scalar in zip(pulses, scalars):
            state, _ = arith.update(state, samples[gate], scalar)
        return arith.scan(state, vectors, dwell.scalar)

    assert [powers(gate, d_values) for gate in gates] == dwell.powers
    for pulse, samples in enumerate(pulses):
        for other in (pulse - 1, pulse + 1):
            if 0 <= other < len(d_values):
                scalars = list(d_values)
                scalars[pulse] = d_values[other]
                moved = [gate for gate in gates if any(any(pair) for pair in samples[gate])
                         and powers(gate, scalars) != dwell.powers[gate]]
                assert moved, f"no power of the dwell shows the scalar of pulse {pulse}"


def pending_configuration(scenario):
    """Configuration written in mid-dwell, behind a dwell's last pulse and while the block is idle.

    The run starts from both resets, so that the bench can append it to another run. Writes
    during pulse 5 and pulse 9 are held for the next dwell, and a write behind the last pulse
    lands while the scan runs. The generator checks that the scalar d_n of every pulse of the
    first two dwells shows in their powers. Each dwell's packet length is the gate count that
    was pending at its pulse 0.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    scenario.setup(4, dwell=16, forgetting=29000, delta=20000)
    scenario.idle(200)

    # Four gates over 16 pulses, then five over 20
    number = len(scenario.model.dwells)
    mid_dwell = {16: {5: [(1, 5), (2, 20), (3, 30500), (4, 9000)], 9: [(3, 27500)]},
                 20: {5: [(1, 3), (2, 16)]}}
    for gates, length in ((4, 16), (5, 20)):
        scene = Scene(rng, table, gates)
        pulses = []
        for pulse in range(length):
            pulses.append(scene.samples())
            scenario.pulse(pulses[-1])
            if pulse in mid_dwell[length]:
                scenario.configuration(*mid_dwell[length][pulse])
        if length == 16:
            scenario.configuration((4, 26000))
        check_scalar_per_pulse(scenario.model.dwells[number], pulses)
        number += 1

    # Written with the block idle between dwells, and then a gate count during pulse 5
    scenario.wait_output()
    scenario.idle(150)
    scenario.configuration((3, 31000), (4, 5000))
    scenario.idle(150)
    scene = Scene(rng, table, 3)
    for pulse in range(16):
        scenario.pulse(scene.samples())
        if pulse == 5:
            scenario.configuration((1, 1), (4, 3500))
    scenario.dwell(Scene(rng, table, 1), 16)
    scenario.wait_output()


# clk_in cycles with no input before each reset of the idle resets run, and more for each scan
# of 288 clk_core cycles that a stopped last pulse leaves running, since gates are scanned as
# their last-pulse update ends. The scan, the exponent store and the state banks have then
# been idle for at least 150 clk_core cycles before every reset.
IDLE_RESET_WAIT = 200
IDLE_RESET_SCAN_WAIT = 200

IDLE_RESET_EVENTS = [
    (RESET_CORE, ORDER_TOGETHER, 0, "after_dwell"),
    (RESET_CORE, ORDER_TOGETHER, 0, "between_pulses"),
    (RESET_CORE, ORDER_TOGETHER, 0, "inside_pulse"),
    (RESET_INPUT, ORDER_TOGETHER, 0, "after_dwell"),
    (RESET_INPUT, ORDER_TOGETHER, 0, "between_pulses"),
    (RESET_INPUT, ORDER_TOGETHER, 0, "inside_last_pulse"),
    (RESET_BOTH, ORDER_TOGETHER, 0, "after_dwell"),
    (RESET_BOTH, ORDER_TOGETHER, 0, "between_pulses"),
    (RESET_BOTH, ORDER_INPUT_FIRST, 3, "inside_pulse"),
    (RESET_BOTH, ORDER_CORE_FIRST, 3, "after_dwell"),
]


def idle_resets(scenario):
    """Minimum-length resets of each domain, alone and together, each with the block idle after traffic.

    The run starts from both resets, so that the bench can append it to another run. Each
    reset comes after a dwell's output, between two pulses of a dwell, or inside a pulse
    packet whose source has stopped, once the block has had nothing to do for a while. The
    traffic after it finishes the dwell that an input reset leaves running, or runs a new
    one, and every power is checked. That dwell's output is also the traffic ahead of the
    next reset that comes after a dwell.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    settings = [(2, 31000, 1800), (3, 30000, 2500), (2, 32000, 1200)]
    scenario.setup(*settings[-1])
    scenario.dwell(Scene(rng, table, 2), 16)
    scenario.wait_output()

    for number, (kind, order, gap, place) in enumerate(IDLE_RESET_EVENTS):
        gates, forgetting, delta = settings[number % len(settings)]
        scene = Scene(rng, table, gates)
        if place != "after_dwell":
            scenario.setup(gates, forgetting=forgetting, delta=delta)
            scenario.dwell(scene, 15 if place == "inside_last_pulse" else 6)
        if place in ("inside_pulse", "inside_last_pulse"):
            # The source stops one beat into the pulse's last gate, with no tlast
            words = [word for sample in scene.samples() for word in stream.beats_of(sample)]
            for word in [header(stream.TYPE_PULSE)] + words[:3 * (gates - 1) + 1]:
                scenario.beat(word)
        scenario.idle(IDLE_RESET_WAIT + (IDLE_RESET_SCAN_WAIT * (gates - 1) if place == "inside_last_pulse" else 0))

        scenario.reset(kind, order=order, gap=gap)
        scenario.apply_reset(kind)
        if kind & RESET_INPUT:
            scenario.resume()
        scenario.resync(number % 3)

        # A core reset starts a new dwell with the reset values; an input reset alone keeps the dwell
        if kind & RESET_CORE:
            scenario.setup(gates, forgetting=forgetting, delta=delta)
            scenario.dwell(scene, 16)
        elif scenario.model.pulse:
            scenario.dwell(scene, scenario.model.active["dwell_length"] - scenario.model.pulse)
        else:
            scenario.setup(gates, forgetting=forgetting, delta=delta)
            scenario.dwell(scene, 16)
        scenario.wait_output()


# Addresses one bit away from dwell_restart, and the unknown addresses below it
RESTART_NEIGHBOURS = [0x00, 0x05, 0x06, 0x07, 0x09, 0x0A, 0x0C, 0x18, 0x28, 0x48, 0x88]

# clk_in cycles with tvalid low between three pulses sent to an idle engine and the restart
# behind them. The pulse 0 that follows is taken while earlier updates of the same gate still
# have words to write: at one gate 8, 4, 4, 3, 3, 2 and 1 words in the bench run on the patched
# RTL, and 1 or 2 words at two gates.
RESTART_GAPS = {1: [0, 56, 84, 85, 86, 87, 88], 2: [0, 6]}

# Output pause, in clk_core cycles, from the point where all but a dwell's last four beats are
# checked. The scan has then freed every gate, and the next dwell's first pulses and the
# restart behind them are taken while the last powers wait.
RESTART_HELD_BEATS = 4
RESTART_HELD_PAUSE = {1: 900, 2: 900, 48: 2600}


def restart_held(scenario, scene, gates, pulses):
    """A dwell whose output is held near its end while the next dwell starts and is restarted.

    The restart behind the last pulse comes while the scan is stalled and changes nothing. The
    one behind the next dwell's first pulses comes before the held powers leave, and the table
    written behind it must wait for the end of that scan.
    """
    scenario.dwell(scene, 16)
    scenario.restart()
    scenario.wait_output_beats(-RESTART_HELD_BEATS)
    scenario.mode(MODE_OUTPUT_PAUSE, RESTART_HELD_PAUSE[gates])
    scenario.dwell(scene, pulses)


def restart_small(scenario):
    """Restarts at every position of one- and two-gate dwells, with each value and among other writes.

    The run starts from both resets, so that the bench can append it to another run. Every
    restart is followed by a whole dwell, whose powers show where the new dwell began.
    """
    rng = scenario.rng
    scenario.noisy = True
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    second_table = steering_table(-0.5, 0.5)
    scenario.steering(table)
    scenario.setup(2, forgetting=31000, delta=1500)
    scene = Scene(rng, table, 2)

    # After pulse 0, then writes in mid-dwell that must not restart it, since it must end on time
    scenario.dwell(scene, 1)
    scenario.restart()
    scenario.dwell(scene, 7)
    scenario.configuration((stream.ADDRESS_RESTART, 0), (stream.ADDRESS_RESTART, 2),
                           (stream.ADDRESS_RESTART, 0xFFFFFFFE), *[(address, 0xFFFFFFFF) for address in RESTART_NEIGHBOURS])
    scenario.dwell(scene, 9)

    # In mid-dwell
    scenario.dwell(scene, 10)
    scenario.restart(3)

    # Before the last pulse, then a table that must not wait, since no last pulse has begun
    scenario.dwell(scene, 15)
    scenario.restart(0x80000001)
    scenario.steering(second_table)
    scenario.dwell(scene, 16)

    # After the last pulse's header, then a table that waits for the scan
    scenario.restart()
    scenario.steering(table)

    # Twice in one packet, then in two packets, and among other writes of one packet, which
    # all go to the dwell that the restart begins
    scenario.dwell(scene, 4)
    scenario.configuration((stream.ADDRESS_RESTART, 1), (stream.ADDRESS_RESTART, 1))
    scenario.dwell(scene, 2)
    scenario.restart()
    scenario.restart(0xFFFFFFFF)
    scenario.dwell(scene, 5)
    scenario.configuration((1, 1), (3, 30500), (stream.ADDRESS_RESTART, 1), (4, 900), (2, 17))
    scene = Scene(rng, table, 1)
    scenario.dwell(scene, 17)
    scenario.wait_output()

    # A pulse 0 of the same gate while the previous, not last, update is still written
    for gates in (1, 2):
        scenario.setup(gates, forgetting=31500, delta=1200)
        scene = Scene(rng, table, gates, noise=300.0)
        for gap in RESTART_GAPS[gates]:
            scenario.wait_output()
            scenario.dwell(scene, 3)
            if gap:
                scenario.idle(gap)
            scenario.restart()
            scenario.dwell(scene, 16)
        scenario.wait_output()

    # Restarts while the previous dwell's scan waits for m_axis_tready
    for gates, pulses in ((2, 2), (1, 3)):
        scenario.setup(gates, forgetting=30800, delta=1700)
        scene = Scene(rng, table, gates)
        restart_held(scenario, scene, gates, pulses)
        scenario.restart()
        scenario.steering(second_table if gates == 2 else table)
        scenario.dwell(scene, 16)
        scenario.wait_output()


def restart_resets(scenario):
    """A restart followed by each reset, and a restart cut short by an input reset.

    The run starts from both resets, so that the bench can append it to another run. A core
    reset begins a dwell with the reset values whether or not a restart waits, and an input
    reset alone keeps a waiting restart.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    settings = {RESET_CORE: (2, 31200, 1300), RESET_INPUT: (2, 30900, 1600), RESET_BOTH: (1, 31800, 1100)}

    for number, kind in enumerate((RESET_CORE, RESET_INPUT, RESET_BOTH)):
        gates, forgetting, delta = settings[kind]
        scene = Scene(rng, table, gates)
        scenario.setup(gates, forgetting=forgetting, delta=delta)
        scenario.dwell(scene, 6)
        scenario.restart()
        scenario.idle(100)
        scenario.reset(kind)
        scenario.apply_reset(kind)
        if kind & RESET_INPUT:
            scenario.resume()
        scenario.resync(number % 3)
        if kind & RESET_CORE:
            scenario.restart()
            scenario.setup(gates, forgetting=forgetting, delta=delta)
        scenario.dwell(scene, 16)
        scenario.wait_output()

    # An input reset inside the restart's packet, which stays open until after the reset. Every
    # write after the drain repeats the same value, so the number of them that lands before the
    # reset does not matter.
    scenario.setup(2, forgetting=31000, delta=2000)
    scene = Scene(rng, table, 2)
    scenario.dwell(scene, 9)
    scenario.reset(RESET_INPUT, trigger=True, offset=3)
    for word in (header(stream.TYPE_CONFIGURATION), write(stream.ADDRESS_RESTART, 1), write(3, 30200)):
        scenario.beat(word)
    scenario.idle(400)
    for index in range(20):
        scenario.beat(write(3, 30200), tag=TAG_TRIGGER if index == 10 else 0, seen=index <= 10)
    scenario.apply_reset(RESET_INPUT)
    scenario.beat(write(3, 30200), True, seen=False)
    scenario.resume()
    scenario.resync(2)
    scenario.dwell(scene, 16)
    scenario.wait_output()


def restart_large(scenario):
    """Restarts in 48-gate dwells: in mid-dwell, behind the last pulse and during the held end of a scan.

    The run starts from both resets, so that the bench can append it to another run. The dwell
    that the last restart begins has two gates, written in the restart's packet.
    """
    rng = scenario.rng
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    table = steering_table()
    scenario.steering(table)
    scenario.setup(48, forgetting=31300, delta=2600)
    scene = Scene(rng, table, 48)
    scenario.dwell(scene, 2)

    # Every bit of the value is set, so a decode of more than bit 0 changes the powers
    scenario.restart(0xFFFFFFFF)
    restart_held(scenario, scene, 48, 1)
    scenario.configuration((1, 2), (stream.ADDRESS_RESTART, 1))
    scenario.steering(steering_table(-0.5, 0.5))
    scenario.dwell(Scene(rng, table, 2), 16)
    scenario.wait_output()


# Last-pulse samples of the bias carry run: gate 0 at the negative limit in every part, gate 1
# with I at the positive limit and Q at the negative limit on even channels, positive on odd
BIAS_CARRY_SAMPLES = [[(-2048, -2048)] * 8, [(2047, 2047 if channel % 2 else -2048) for channel in range(8)]]


def bias_carry(scenario):
    """Full-scale samples on the last pulse of a two-gate dwell whose earlier pulses are zero.

    The run starts from both resets, so that the bench can append it to another run. Both gates
    are at the identity on pulse 15, where d = 2^26. Gate 0 then has sk = 10 and m_D = 32769
    with E_D = 26, so sh = -21 and the product part of its bias is ceil(17 * 2^20 / 2^24) = 2.
    Rounding up adds 2^24 - 1 to 17 * 2^20, which takes the sum past 2^25. Its bias is 7.
    """
    scenario.reset(RESET_BOTH)
    scenario.apply_reset(RESET_BOTH)
    scenario.resume()
    scenario.resync()
    scenario.configuration((1, 2), (2, 16), (3, 32768), (4, 2**26 + 100))
    scenario.steering(angle_table())
    for _ in range(15):
        scenario.pulse([[(0, 0)] * stream.CHANNELS] * 2)
    scenario.pulse(BIAS_CARRY_SAMPLES)
    scenario.wait_output()

    scalar = scenario.model.dwells[-1].scalar
    detail = arith.update_detail(arith.identity_state(), BIAS_CARRY_SAMPLES[0], scalar)[2]
    assert (detail["sh"], detail["bias"]) == (-21, 7), "gate 0 no longer shifts its bias by 24 bits"


RUNS = {
    "workload": workload,
    "back_to_back": back_to_back,
    "configuration": configuration,
    "malformed": malformed,
    "reset_core": reset_core,
    "reset_input": reset_input,
    "reset_both": reset_both,
    "small_gates": small_gates,
    "full_gates": full_gates,
    "backpressure": backpressure,
    "strong_source": strong_source,
    "scan_handover": scan_handover,
    "same_gate": same_gate,
    "small_back_to_back": small_back_to_back,
    "held_scan_end": held_scan_end,
    "held_boundary": held_boundary,
    "pending_configuration": pending_configuration,
    "idle_resets": idle_resets,
    "restart_small": restart_small,
    "restart_resets": restart_resets,
    "restart_large": restart_large,
    "bias_carry": bias_carry,
}

# A run's seed follows its place here. Runs are added at the end, so that no earlier run's
# vectors change.
RUN_ORDER = ["back_to_back", "backpressure", "configuration", "full_gates", "malformed", "reset_both",
             "reset_core", "reset_input", "small_gates", "strong_source", "workload", "scan_handover",
             "same_gate", "small_back_to_back", "held_scan_end", "held_boundary", "pending_configuration",
             "idle_resets", "restart_small", "restart_resets", "restart_large", "bias_carry"]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected words.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    for number, name in enumerate(RUN_ORDER):
        if name not in arguments.runs:
            continue
        scenario = Scenario(name, arguments.seed * 100 + number)
        RUNS[name](scenario)
        stimulus, expected = scenario.write_files(arguments.out)
        counts = {key: value for key, value in scenario.model.counts.items() if value}
        print(f"{name}: {stimulus} stimulus words, {expected} expected words, {len(scenario.model.dwells)} dwells {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import math
import random

import pytest

import arith
import stream

MASK32 = 0xFFFFFFFF


class Recorder:
    """Stands in for the arithmetic, so that each test sees which gate got which sample with which scalar."""

    def __init__(self):
        self.updates = []
        self.scans = []

    def d_first(self, delta, forgetting):
        return (delta, forgetting, 0)

    def d_next(self, scalar, forgetting):
        assert forgetting == scalar[1]
        return (scalar[0], forgetting, scalar[2] + 1)

    def identity_state(self):
        return ()

    def update(self, state, sample, scalar):
        self.updates.append((len(state), tuple(sample), scalar))
        return state + (tuple(sample),), {}

    def scan(self, state, vectors, scalar):
        self.scans.append((state, scalar))
        return [(len(state) << 24 | scalar[2] << 16 | (vectors[vector][0][0] & 0xFFF) << 4 | vector) & MASK32
                for vector in range(16)]


def header(kind, low=0):
    return kind << 60 | low


def write(address, value):
    return address << 56 | (value & MASK32)


def configuration(*writes):
    beats = [(header(stream.TYPE_CONFIGURATION), not writes)]
    beats += [(write(address, value), index == len(writes) - 1) for index, (address, value) in enumerate(writes)]
    return beats


def steering(first, words):
    beats = [(header(stream.TYPE_STEERING, first), not words)]
    beats += [(word, index == len(words) - 1) for index, word in enumerate(words)]
    return beats


def table_words(marker):
    """64 words whose element 0 of each vector carries marker + vector in its real part."""
    words = [0] * 64
    for vector in range(16):
        words[4 * vector] = (marker + vector) & 0xFFFF
    return words


def samples(rng, gates):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)] for _ in range(gates)]


def pulse(gate_samples, beats=None, extra=0):
    """A pulse packet; beats cuts the sample beats short, extra adds beats past the last gate."""
    words = [word for sample in gate_samples for word in stream.beats_of(sample)]
    words += [0xFFFF_0000_FFFF_0000 + index for index in range(extra)]
    if beats is not None:
        words = words[:beats]
    packet = [(header(stream.TYPE_PULSE), not words)]
    packet += [(word, index == len(words) - 1) for index, word in enumerate(words)]
    return packet


def build(*packets):
    """A model past its first tlast, fed with the packets."""
    recorder = Recorder()
    model = stream.Stream(recorder)
    model.beat(0, True)
    for packet in packets:
        model.run(packet)
    return model, recorder


def setup(gates, dwell=16, forgetting=32768, delta=1000):
    return steering(0, table_words(0x100)) + configuration((1, gates), (2, dwell), (3, forgetting), (4, delta))


ZERO = [(0, 0)] * 8


def build_with(prefix, packets):
    return build(prefix, *packets)


# BEAT LAYOUT
def test_sample_round_trip():
    rng = random.Random(1)
    for sample in samples(rng, 50):
        assert stream.sample_of(stream.beats_of(sample)) == sample


def test_channel_placement():
    sample = [(0, 0)] * 8
    sample[2] = (-1, 1)
    beats = stream.beats_of(sample)
    assert beats[0] == 0xFFF << 48 | 0x001 << 60 & stream.MASK64
    assert beats[1] == 0
    assert beats[2] == 0
    sample = [(0, 0)] * 7 + [(0, -2048)]
    assert stream.beats_of(sample)[2] == 0x800 << 52


# PULSES AND DWELLS
def test_every_gate_updated_once_per_pulse():
    rng = random.Random(2)
    data = [samples(rng, 3) for _ in range(16)]
    model, recorder = build_with(setup(3), [pulse(gates) for gates in data])
    assert len(recorder.updates) == 48
    for index, (depth, sample, scalar) in enumerate(recorder.updates):
        pulse_index, gate = divmod(index, 3)
        assert depth == pulse_index
        assert list(sample) == data[pulse_index][gate]
        assert scalar == (1000, 32768, pulse_index)
    assert len(model.output) == 24
    assert [last for _, last in model.output] == [False] * 23 + [True]


def test_output_words_and_order():
    rng = random.Random(3)
    model, recorder = build_with(setup(2), [pulse(samples(rng, 2)) for _ in range(16)])
    for gate in range(2):
        for beat in range(8):
            word, _ = model.output[8 * gate + beat]
            assert word & MASK32 == 16 << 24 | 15 << 16 | (0x100 + 2 * beat) << 4 | 2 * beat
            assert word >> 32 == 16 << 24 | 15 << 16 | (0x100 + 2 * beat + 1) << 4 | 2 * beat + 1


def test_pulse_after_last_starts_next_dwell():
    rng = random.Random(4)
    model, recorder = build_with(setup(1, dwell=17), [pulse(samples(rng, 1)) for _ in range(35)])
    assert len(model.output) == 16
    depths = [depth for depth, _, _ in recorder.updates]
    assert depths == list(range(17)) + list(range(17)) + [0]
    assert [scalar[2] for _, _, scalar in recorder.updates][17] == 0


def test_short_pulse_is_zero_filled_and_counts():
    rng = random.Random(5)
    data = samples(rng, 4)
    model, recorder = build_with(setup(4), [pulse(data, beats=4)])
    updates = recorder.updates
    assert len(updates) == 4
    assert list(updates[0][1]) == data[0]
    partial = stream.sample_of(stream.beats_of(data[1])[:1] + [0, 0])
    assert list(updates[1][1]) == partial
    assert list(updates[2][1]) == ZERO
    assert list(updates[3][1]) == ZERO
    assert model.pulse == 1


def test_header_only_pulse_counts():
    model, recorder = build_with(setup(2), [pulse([], beats=0)])
    assert [list(sample) for _, sample, _ in recorder.updates] == [ZERO, ZERO]
    assert model.pulse == 1
    assert model.mode == "header"


def test_extra_beats_dropped_to_tlast():
    rng = random.Random(6)
    data = samples(rng, 2)
    follow = samples(rng, 2)
    model, recorder = build_with(setup(2), [pulse(data, extra=5), pulse(follow)])
    assert [list(sample) for _, sample, _ in recorder.updates] == data + follow
    assert model.pulse == 2


def test_extra_beat_with_pulse_type_is_not_a_header():
    rng = random.Random(7)
    data = samples(rng, 1)
    packet = pulse(data)
    packet[-1] = (packet[-1][0], False)
    packet += [(header(stream.TYPE_PULSE), True)]
    model, recorder = build_with(setup(1), [packet])
    assert model.pulse == 1


def test_unknown_types_dropped():
    rng = random.Random(8)
    packets = []
    for kind in [0] + list(range(4, 16)):
        packets.append([(header(kind, 0x123), False), (header(stream.TYPE_PULSE), False), (write(1, 5), True)])
        packets.append([(header(kind), True)])
    model, recorder = build_with(setup(2), packets + [pulse(samples(rng, 2))])
    assert len(recorder.updates) == 2
    assert model.pending["gate_count"] == 2


# CONFIGURATION
@pytest.mark.parametrize("address, name, legal, illegal", [
    (1, "gate_count", [1, 256, 100], [0, 257, 512]),
    (2, "dwell_length", [16, 64, 40], [15, 65, 0, 128]),
    (3, "lambda", [16384, 32768], [16383, 32769, 0, 65535]),
    (4, "delta", [1, 2**32 - 1], [0]),
])
def test_register_ranges(address, name, legal, illegal):
    model, _ = build()
    for value in legal:
        model.run(configuration((address, value)))
        assert model.pending[name] == value
        for bad in illegal:
            model.run(configuration((address, bad)))
            assert model.pending[name] == value


def test_unknown_addresses_ignored():
    model, _ = build()
    before = dict(model.pending)
    model.run(configuration((0, 5), (5, 20), (0x81, 5), (0xFF, 20)))
    assert model.pending == before


def test_ignored_bits_of_a_write():
    model, _ = build()
    model.run(configuration((1, 7)))
    model.run([(header(stream.TYPE_CONFIGURATION), False), (0x01AB_CDEF_0000_0009, True)])
    assert model.pending["gate_count"] == 9


def test_reset_values():
    model, _ = build()
    assert model.pending == {"gate_count": 256, "dwell_length": 16, "lambda": 32768, "delta": 65536}


def test_configuration_waits_for_next_dwell():
    rng = random.Random(9)
    packets = []
    for position in range(16):
        if position == 0:
            packets.append(configuration((1, 2), (2, 16), (3, 30000), (4, 77)))
        else:
            packets.append(configuration((1, 3 + position % 2), (2, 20), (3, 30000 + position), (4, 77 + position)))
        packets.append(pulse(samples(rng, 2)))
    model, recorder = build_with(setup(2), packets)
    assert len(recorder.updates) == 32
    assert all(scalar[:2] == (77, 30000) for _, _, scalar in recorder.updates)
    assert len(model.output) == 16
    model.run(configuration((3, 31000)))
    model.run(pulse(samples(rng, 4)))
    assert model.active == {"gate_count": 4, "dwell_length": 20, "lambda": 31000, "delta": 92}
    assert recorder.updates[-1][2] == (92, 31000, 0)


def test_scan_uses_last_pulse_scalar_and_gate_count():
    rng = random.Random(10)
    packets = [pulse(samples(rng, 3)) for _ in range(15)]
    packets += [configuration((1, 1)), pulse(samples(rng, 3))]
    model, recorder = build_with(setup(3), packets)
    assert len(model.output) == 24
    assert all(scalar == (1000, 32768, 15) for _, scalar in recorder.scans)


# STEERING
def test_steering_wraps_and_starts_at_header_word():
    model, _ = build()
    model.run(steering(62, list(range(100, 104))))
    assert model.table[62:] == [100, 101]
    assert model.table[:2] == [102, 103]
    assert model.table[2] is None


def test_table_held_from_last_pulse_header():
    rng = random.Random(11)
    packets = [pulse(samples(rng, 1)) for _ in range(15)]
    packets += [steering(0, table_words(0x200)), pulse(samples(rng, 1), beats=2), steering(0, table_words(0x300))]
    model, recorder = build_with(setup(1), packets)
    assert [(word >> 4) & 0xFFF for word, _ in model.output[:1]] == [0x200]
    assert model.table[0] == 0x300
    model.run([packet for _ in range(16) for packet in pulse(samples(rng, 1))])
    assert (model.output[8][0] >> 4) & 0xFFF == 0x300


def test_table_must_be_written():
    rng = random.Random(12)
    recorder = Recorder()
    model = stream.Stream(recorder)
    model.beat(0, True)
    model.run(configuration((1, 1)))
    with pytest.raises(ValueError):
        for _ in range(16):
            model.run(pulse(samples(rng, 1)))


# RESETS
def test_parser_drops_to_first_tlast_after_reset():
    recorder = Recorder()
    model = stream.Stream(recorder)
    model.run(pulse([ZERO]))
    assert recorder.updates == []
    model.run(pulse([ZERO]))
    assert len(recorder.updates) == 256


def test_core_reset_restarts_dwell_and_configuration():
    rng = random.Random(13)
    model, recorder = build_with(setup(2, dwell=20, delta=5), [pulse(samples(rng, 2)) for _ in range(5)])
    packet = pulse(samples(rng, 2))
    model.run(packet[:3])
    model.core_reset()
    assert model.pending == stream.RESET_VALUES
    model.run(packet[3:])
    model.run(configuration((1, 2)))
    model.run(pulse(samples(rng, 2)))
    assert model.pulse == 1
    assert recorder.updates[-1][0] == 0
    assert recorder.updates[-1][2] == (65536, 32768, 0)
    assert model.table[0] == 0x100


def test_link_down_completes_open_pulse():
    rng = random.Random(14)
    data = samples(rng, 3)
    model, recorder = build_with(setup(3), [pulse(data)[:4]])
    model.link_down()
    assert [list(sample) for _, sample, _ in recorder.updates] == [data[0], ZERO, ZERO]
    assert model.pulse == 1
    model.run([(header(stream.TYPE_PULSE), True)])
    assert model.pulse == 1
    model.run(pulse(samples(rng, 3)))
    assert model.pulse == 2


def test_link_down_ends_configuration_and_keeps_writes():
    model, _ = build(setup(3, dwell=30))
    model.run(configuration((1, 9), (2, 40), (3, 20000))[:2])
    model.link_down()
    assert model.pending["gate_count"] == 9
    assert model.pending["dwell_length"] == 30
    model.run([(write(2, 50), True)])
    assert model.pending["dwell_length"] == 30


def test_link_down_when_idle_keeps_state():
    rng = random.Random(15)
    model, recorder = build_with(setup(2), [pulse(samples(rng, 2)) for _ in range(3)])
    model.link_down()
    assert model.pulse == 3
    assert len(recorder.updates) == 6


# DWELL RESTART
def restart(value=1):
    return configuration((stream.ADDRESS_RESTART, value))


def test_restart_in_mid_dwell_begins_a_new_dwell():
    rng = random.Random(16)
    packets = [pulse(samples(rng, 2)) for _ in range(6)] + [restart()]
    packets += [pulse(samples(rng, 2)) for _ in range(16)]
    model, recorder = build_with(setup(2), packets)
    assert [depth for depth, _, _ in recorder.updates[::2]] == list(range(6)) + list(range(16))
    assert [scalar[2] for _, _, scalar in recorder.updates[::2]] == list(range(6)) + list(range(16))
    assert len(model.output) == 16
    assert all(scalar == (1000, 32768, 15) for _, scalar in recorder.scans)
    assert [(dwell.pulses, len(dwell.powers)) for dwell in model.dwells] == [(6, 0), (16, 2)]


@pytest.mark.parametrize("value, restarts", [
    (0, False), (2, False), (0xFFFFFFFE, False), (1, True), (3, True), (0x80000001, True), (0xFFFFFFFF, True),
])
def test_restart_reads_bit_0_only(value, restarts):
    rng = random.Random(17)
    packets = [pulse(samples(rng, 1)) for _ in range(5)] + [restart(value), pulse(samples(rng, 1))]
    model, recorder = build_with(setup(1), packets)
    assert recorder.updates[-1][0] == (0 if restarts else 5)
    assert model.pulse == (1 if restarts else 6)


def test_restart_ignores_bits_55_to_32():
    rng = random.Random(18)
    packets = [pulse(samples(rng, 1)) for _ in range(3)]
    packets.append([(header(stream.TYPE_CONFIGURATION, 0x5A5), False), (0x08FF_FFFF_0000_0001, True)])
    model, recorder = build_with(setup(1), packets + [pulse(samples(rng, 1))])
    assert recorder.updates[-1][0] == 0


def test_other_addresses_do_not_restart():
    rng = random.Random(19)
    writes = [(address, MASK32) for address in (0x00, 0x05, 0x06, 0x07, 0x09, 0x0A, 0x0C, 0x18, 0x28, 0x48, 0x88)]
    packets = [pulse(samples(rng, 1)) for _ in range(4)] + [configuration(*writes), pulse(samples(rng, 1))]
    model, recorder = build_with(setup(1), packets)
    assert model.pulse == 5
    assert model.pending == {"gate_count": 1, "dwell_length": 16, "lambda": 32768, "delta": 1000}


def test_restart_when_the_next_pulse_is_pulse_0_changes_nothing():
    rng = random.Random(20)
    data = [samples(rng, 2) for _ in range(17)]
    plain, plain_recorder = build_with(setup(2), [pulse(gates) for gates in data])
    packets = [restart()] + [pulse(gates) for gates in data[:16]] + [restart(), restart(), pulse(data[16])]
    model, recorder = build_with(setup(2), packets)
    assert model.output == plain.output
    assert recorder.updates == plain_recorder.updates
    assert model.pulse == 1


def test_restart_keeps_the_scan_of_a_finished_dwell():
    rng = random.Random(21)
    packets = [pulse(samples(rng, 3)) for _ in range(16)] + [restart(), steering(0, table_words(0x300))]
    packets += [pulse(samples(rng, 3)) for _ in range(2)]
    model, recorder = build_with(setup(3), packets)
    assert len(model.output) == 24
    assert (model.output[0][0] >> 4) & 0xFFF == 0x100
    assert model.pulse == 2


def test_writes_around_a_restart_go_to_the_new_dwell():
    rng = random.Random(22)
    packets = [pulse(samples(rng, 2)) for _ in range(7)]
    packets.append(configuration((1, 3), (3, 30000), (stream.ADDRESS_RESTART, 1), (4, 77), (2, 20)))
    packets += [pulse(samples(rng, 3)) for _ in range(20)]
    model, recorder = build_with(setup(2), packets)
    assert model.dwells[-1].config == {"gate_count": 3, "dwell_length": 20, "lambda": 30000, "delta": 77}
    assert recorder.updates[14][2] == (77, 30000, 0)
    assert len(model.output) == 24


def test_restart_before_the_last_pulse_takes_the_later_table():
    rng = random.Random(23)
    packets = [pulse(samples(rng, 1)) for _ in range(15)] + [restart(), steering(0, table_words(0x200))]
    packets += [pulse(samples(rng, 1)) for _ in range(16)]
    model, recorder = build_with(setup(1), packets)
    assert len(model.output) == 8
    assert (model.output[0][0] >> 4) & 0xFFF == 0x200


def test_restart_survives_link_down_and_not_core_reset():
    rng = random.Random(24)
    model, recorder = build_with(setup(2, dwell=20), [pulse(samples(rng, 2)) for _ in range(4)] + [restart()])
    model.link_down()
    model.run([(0, True)] + pulse(samples(rng, 2)))
    assert recorder.updates[-1][0] == 0
    assert model.active["dwell_length"] == 20
    model.run(restart())
    model.core_reset()
    model.run([(0, True)] + pulse(samples(rng, 2)))
    assert model.active == stream.RESET_VALUES
    assert model.pulse == 1


# WITH THE ARITHMETIC
def unit_table():
    """Sixteen unit-magnitude vectors with a linear phase across the channels."""
    words = []
    for vector in range(16):
        elements = []
        for channel in range(8):
            phase = math.pi * channel * (vector - 6) / 10
            real = round(16384 * math.cos(phase))
            imag = round(16384 * math.sin(phase))
            elements.append((imag & 0xFFFF) << 16 | (real & 0xFFFF))
        words += [elements[2 * m] | elements[2 * m + 1] << 32 for m in range(4)]
    return words


def test_zero_sample_leaves_state_unchanged():
    rng = random.Random(16)
    state = arith.identity_state()
    scalar = arith.d_first(3000, 31000)
    for _ in range(5):
        state, _ = arith.update(state, samples(rng, 1)[0], scalar)
        scalar = arith.d_next(scalar, 31000)
    after, _ = arith.update(state, ZERO, scalar)
    assert after == state


def test_stream_agrees_with_single_gate_dwell():
    rng = random.Random(17)
    table = unit_table()
    data = [samples(rng, 2) for _ in range(16)]
    for sample in (gates for pulse_data in data for gates in pulse_data):
        sample[:] = [(real // 8, imag // 8) for real, imag in sample]
    model = stream.Stream()
    model.beat(0, True)
    model.run(steering(0, table) + configuration((1, 2), (3, 31000), (4, 3000)))
    for gates in data:
        model.run(pulse(gates))
    vectors = stream.vectors_of(table)
    for gate in range(2):
        powers, _, _ = arith.run_dwell([data[index][gate] for index in range(16)], 3000, 31000, vectors)
        assert [word for word, _ in model.output[8 * gate:8 * gate + 8]] == stream.output_beats(powers)


def test_powers_are_positive_normal_with_clear_low_bits():
    rng = random.Random(18)
    model = stream.Stream()
    model.beat(0, True)
    model.run(steering(0, unit_table()) + configuration((1, 3), (3, 30720), (4, 100)))
    for _ in range(16):
        model.run(pulse(samples(rng, 3)))
    assert len(model.output) == 24
    for word, _ in model.output:
        for power in (word & MASK32, word >> 32):
            assert power >> 31 == 0
            assert 0 < (power >> 23) & 0xFF < 255
            assert power & 0x7F == 0

import numpy as np
import pytest

import arith

LAMBDAS = [32768, 30720]        # 1.0 and 0.9375
PULSES = [16, 64]
NOISE = 45.0                    # LSB rms, complex
LOADING = 10                    # delta = LOADING * NOISE^2
ABOVE_REFERENCE = 1 + 2 ** -8   # scan rounding allowance
BACKGROUND_DB = 4.5             # tolerance below the reference, away from the source


# HELPERS

def steering_table():
    table = []
    for v in range(arith.VECTORS):
        u = -0.9 + 1.8 * v / (arith.VECTORS - 1)
        table.append([(int(round(16384 * np.cos(np.pi * u * m))),
                       int(round(16384 * np.sin(np.pi * u * m))))
                      for m in range(arith.CHANNELS)])
    return table


def quantise(vector):
    return [(int(np.clip(round(c.real), -2048, 2047)), int(np.clip(round(c.imag), -2048, 2047)))
            for c in vector]


def source_dwell(rng, amplitude, vector, pulses):
    s = arith.steering_matrix(steering_table())[vector]
    samples = []
    for _ in range(pulses):
        a = amplitude * np.exp(2j * np.pi * rng.random())
        noise = NOISE * (rng.standard_normal(8) + 1j * rng.standard_normal(8)) / np.sqrt(2)
        samples.append(quantise(a * s + noise))
    return samples


def powers(words):
    return np.array([arith.binary32_value(w) for w in words])


def check_powers(words):
    for w in words:
        assert w >> 31 == 0
        assert 0 < (w >> 23) & 0xFF < 255
        assert w & 0x7F == 0


def positive_definite(state):
    return np.linalg.eigvalsh(state.matrix()).min() > 0


# FORMATS

def test_identity_pack():
    state = arith.identity_state()
    bits = arith.pack_state(state)
    assert bits & 0xFFFF == 16384
    assert (bits >> 16) & 0xFFFF == 16384
    assert bits >> 128 == 0
    assert arith.unpack_state(bits, 0) == state


def test_pack_round_trip():
    rng = np.random.default_rng(7)
    for _ in range(50):
        diag = [int(v) for v in rng.integers(1, 32768, 8)]
        off = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (28, 2))]
        state = arith.State(diag, off, int(rng.integers(0, 32)))
        bits = arith.pack_state(state)
        assert bits < 1 << 1024
        assert arith.unpack_state(bits, state.exp) == state
    state = arith.State([1] * 8, [(0, 0)] * 27 + [(-2, 3)], 0)
    assert arith.pack_state(state) >> (256 * 3 + 7 * 32) == (3 << 16) | 0xFFFE


def test_state_words_hold_every_entry_once():
    pairs = [pair for slots in arith.STATE_WORDS for pair in slots if pair is not None]
    assert sorted(pairs) == arith.OFF_PAIRS
    for slots in arith.STATE_WORDS:
        load = [0, 0, 0, 0]
        for p, pair in enumerate(slots):
            rows = (p, p + 4) if pair is None else pair
            for row in rows:
                load[row % 4] += 1
        assert load == [4, 4, 4, 4]


def test_beats_round_trip():
    rng = np.random.default_rng(8)
    for _ in range(50):
        x = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, (8, 2))]
        assert arith.sample_from_beats(arith.beats_from_sample(x)) == x


def test_scalar_float():
    assert arith.d_first(1, 32768) == arith.float_pack(32768, -15)
    assert arith.float_value(arith.d_first(1000, 32768)) == 1000
    d = arith.d_first(2 ** 32 - 1, 16384)
    assert arith.float_unpack(d) == (65535, 15)
    d = arith.d_first(1, 16384)
    for _ in range(63):
        d = arith.d_next(d, 16384)
    assert arith.float_unpack(d) == (32768, -79)
    rng = np.random.default_rng(9)
    for _ in range(200):
        delta = int(rng.integers(1, 2 ** 32))
        lam = int(rng.integers(16384, 32769))
        exact = delta * (lam / 32768)
        value = arith.float_value(arith.d_first(delta, lam))
        assert exact * (1 - 2 ** -14) <= value <= exact


def test_reciprocal():
    for m in [32768, 32769, 40000, 65535] + list(range(32768, 65536, 997)):
        r = arith.reciprocal(m)
        assert 16384 <= r <= 32767
        assert r <= 2 ** 30 / m < r + 1 or m == 32768


# STRONG SOURCE

@pytest.mark.parametrize("lam", LAMBDAS)
@pytest.mark.parametrize("pulses", PULSES)
@pytest.mark.parametrize("amplitude", [500, 1000, 2000])
def test_strong_source(lam, pulses, amplitude):
    table = steering_table()
    rng = np.random.default_rng(amplitude + pulses + lam)
    delta = int(LOADING * NOISE ** 2)
    for trial in range(3):
        vector = int(rng.integers(arith.VECTORS))
        samples = source_dwell(rng, amplitude, vector, pulses)
        words, state, stats = arith.run_dwell(samples, delta, lam, table)
        check_powers(words)
        assert stats["alpha_clamp"] == 0
        assert stats["q_floor"] == 0
        assert stats["off_saturate"] == 0 and stats["diag_saturate"] == 0
        assert stats["diag_clamp"] == 0
        assert positive_definite(state)

        value = powers(words)
        reference = arith.reference_direct(samples, arith.model_d(delta, lam, pulses), table)
        assert np.all(value > 0)
        assert int(np.argmax(value)) == vector
        assert np.all(value <= reference * ABOVE_REFERENCE)
        background = [v for v in range(arith.VECTORS) if abs(v - vector) > 1]
        shortfall = 10 * np.log10(reference[background] / value[background])
        assert shortfall.max() < BACKGROUND_DB


def test_references_agree():
    table = steering_table()
    rng = np.random.default_rng(3)
    samples = source_dwell(rng, 1000, 4, 16)
    d_values = arith.model_d(2000, 30720, 16)
    direct = arith.reference_direct(samples, d_values, table)
    recursion = arith.reference_recursion(samples, d_values, table)["power"]
    assert np.allclose(direct, recursion, rtol=1e-9)
    exact_d = arith.reference_d(2000, 30720, 16)
    assert np.allclose(direct, arith.reference_direct(samples, exact_d, table), rtol=1e-3)


# BIAS
# Full-scale samples on the identity with d = 2^26 shift the product part of the bias right
# by 24 bits, where rounding it up takes 17 (S + 8 a_max) + 2^24 - 1 past 2^25.

def test_bias_at_a_shift_of_24_bits():
    d = arith.d_sequence(2 ** 26 + 100, 32768, 16)[15]
    assert arith.float_unpack(d) == (32768, 11)
    _, stats, detail = arith.update_detail(arith.identity_state(), [(-2048, -2048)] * 8, d)
    assert detail["sk"] == 10
    assert detail["k_hat"] == [(-32768, -32768)] * 8
    assert detail["den"] == (32769, 26)
    assert detail["sh"] == -21
    assert detail["bias"] == 5 + 2
    assert stats["halve"] == 0


# EXPONENT JUMP

def single_channel(channel):
    x = [(0, 0)] * 8
    x[channel] = (1448, 1448)      # |x|^2 = 2^22 = 2^20 d
    return x


@pytest.mark.parametrize("lam", [32768, 32767])
def test_exponent_jump(lam):
    delta = 4
    channels = list(range(8)) + [7, 7, 7]
    d_values = arith.d_sequence(delta, lam, len(channels))
    state = arith.identity_state()
    exponents = [0]
    corner = []
    for channel, d in zip(channels, d_values):
        state, stats = arith.update(state, single_channel(channel), d)
        assert stats["alpha_clamp"] == 0
        assert all(v == 0 for v in stats.values())
        assert min(state.diag) >= 1
        assert positive_definite(state)
        exponents.append(state.exp)
        corner.append(state.matrix()[7, 7].real)
    assert max(b - a for a, b in zip(exponents, exponents[1:])) >= 6

    # the further pulses on channel 7 must not make Q grow
    reference = arith.reference_recursion([single_channel(c) for c in channels],
                                          [arith.float_value(d) for d in d_values])["q"]
    q = state.matrix()
    assert all(b <= a for a, b in zip(corner[7:], corner[8:]))
    assert corner[-1] < 2 ** -16
    assert np.all(np.linalg.eigvalsh(q - reference) >= 0)


# RANDOM DWELLS

@pytest.mark.parametrize("seed", range(8))
def test_random_dwell(seed):
    rng = np.random.default_rng(100 + seed)
    table = [[(int(a), int(b)) for a, b in rng.integers(-16384, 16385, (8, 2))]
             for _ in range(arith.VECTORS)]
    pulses = int(rng.integers(16, 65))
    lam = int(rng.integers(28672, 32769))
    amplitude = float(rng.choice([30.0, 300.0, 1500.0]))
    delta = int(max(1, amplitude ** 2 * rng.uniform(0.5, 20)))
    samples = [quantise(amplitude * (rng.standard_normal(8) + 1j * rng.standard_normal(8)))
               for _ in range(pulses)]
    words, state, stats = arith.run_dwell(samples, delta, lam, table)
    check_powers(words)
    assert stats["alpha_clamp"] == 0 and stats["q_floor"] == 0
    assert positive_definite(state)
    value = powers(words)
    reference = arith.reference_direct(samples, arith.model_d(delta, lam, pulses), table)
    assert np.all(value <= reference * ABOVE_REFERENCE)
    assert np.all(10 * np.log10(reference / value) < BACKGROUND_DB)


def test_zero_samples_keep_identity():
    d = arith.d_first(1000, 32768)
    state, stats = arith.update(arith.identity_state(), [(0, 0)] * 8, d)
    assert state.diag == [16384] * 8
    assert state.off == [(0, 0)] * 28
    assert state.exp == 0


def test_stored_state_never_below_reference():
    rng = np.random.default_rng(5)
    samples = source_dwell(rng, 2000, 9, 64)
    d = arith.d_sequence(LOADING * int(NOISE ** 2), 30720, 64)
    state = arith.identity_state()
    for n, x in enumerate(samples):
        state, _ = arith.update(state, x, d[n])
    reference = arith.reference_recursion(samples, [arith.float_value(v) for v in d])["q"]
    assert np.linalg.eigvalsh(state.matrix() - reference).min() >= 0

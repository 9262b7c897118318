from dataclasses import dataclass, field

import numpy as np

CHANNELS = 8
VECTORS = 16
OFF_PAIRS = [(i, j) for i in range(CHANNELS) for j in range(i + 1, CHANNELS)]
OFF_INDEX = {pair: n for n, pair in enumerate(OFF_PAIRS)}

IDENTITY_DIAG = 16384
DIAG_MAX = 32767
EXP_MAX = 31
SHIFT_MAX = 12
DIAG_FRACTION = 13         # fraction bits of the new diagonal before the exponent is chosen
BIAS_ROUND = 5             # old LSB, covers the final rounding of one row at s >= 0
BIAS_ROUND_HALVE = 10      # old LSB, the same when the state is halved (s = -1)
RECIP_ONE = 1 << 30
RECIP_MAX = 32767
LAMBDA_ONE = 32768
STEER_ONE = 16384


# SCALAR FLOAT
# A 24-bit word {exponent[7:0], mantissa[15:0]}, value = mantissa * 2^exponent,
# mantissa in [2^15, 2^16), exponent two's complement.

def float_pack(mantissa, exponent):
    assert 1 << 15 <= mantissa < 1 << 16
    assert -128 <= exponent <= 127
    return ((exponent & 0xFF) << 16) | mantissa


def float_unpack(word):
    mantissa = word & 0xFFFF
    exponent = (word >> 16) & 0xFF
    if exponent >= 128:
        exponent -= 256
    return mantissa, exponent


def float_value(word):
    mantissa, exponent = float_unpack(word)
    return mantissa * 2.0 ** exponent


def float_from_int(value):
    """Truncate a positive integer to the scalar float."""
    assert value > 0
    shift = value.bit_length() - 16
    if shift >= 0:
        return float_pack(value >> shift, shift)
    return float_pack(value << -shift, shift)


def float_times_lambda(word, lam):
    assert lam <= LAMBDA_ONE and lam >= LAMBDA_ONE // 2
    mantissa, exponent = float_unpack(word)
    product = mantissa * lam
    if product >> 30:
        return float_pack(product >> 15, exponent)
    return float_pack(product >> 14, exponent - 1)


def d_first(delta, lam):
    assert 1 <= delta < 1 << 32
    return float_times_lambda(float_from_int(delta), lam)


def d_next(d, lam):
    return float_times_lambda(d, lam)


def d_sequence(delta, lam, pulses):
    values = [d_first(delta, lam)]
    while len(values) < pulses:
        values.append(d_next(values[-1], lam))
    return values


def reciprocal(mantissa):
    """floor(2^30 / m) for a normalised 16-bit m, limited to 15 bits."""
    assert 1 << 15 <= mantissa < 1 << 16
    return min(RECIP_ONE // mantissa, RECIP_MAX)


# INTEGER HELPERS

def signed_width(value):
    if value >= 0:
        return value.bit_length() + 1
    return (~value).bit_length() + 1


def shift_floor(value, shift):
    """floor(value * 2^shift)."""
    if shift >= 0:
        return value << shift
    return value >> -shift


def shift_ceil(value, shift):
    return -shift_floor(-value, shift)


def saturate16(value):
    return max(-32768, min(32767, value))


def normalise_shift(parts):
    """Right shift that brings every part into 16-bit two's complement."""
    width = max(signed_width(p) for p in parts)
    return max(0, width - 16)


def ceil_float(total, base):
    """Round total * 2^base up to a 16-bit mantissa; total > 0."""
    width = total.bit_length()
    if width <= 16:
        return total << (16 - width), base - (16 - width)
    shift = width - 16
    mantissa = -((-total) >> shift)
    if mantissa == 1 << 16:
        mantissa = 1 << 15
        shift += 1
    return mantissa, base + shift


# STATE

@dataclass
class State:
    diag: list                                   # D_i, 16-bit, >= 1
    off: list                                    # O_ij as (re, im), row-major i < j
    exp: int = 0                                 # block exponent e
    stats: dict = field(default_factory=dict, compare=False)

    def entry(self, i, j):
        """M_ij as (re, im) for any i, j."""
        if i == j:
            return self.diag[i], 0
        if i < j:
            return self.off[OFF_INDEX[(i, j)]]
        re, im = self.off[OFF_INDEX[(j, i)]]
        return re, -im

    def matrix(self):
        """Q = M * 2^-(14+e) as a complex numpy array."""
        m = np.zeros((CHANNELS, CHANNELS), dtype=complex)
        for i in range(CHANNELS):
            for j in range(CHANNELS):
                re, im = self.entry(i, j)
                m[i, j] = complex(re, im)
        return m * 2.0 ** -(14 + self.exp)

    def copy(self):
        return State(list(self.diag), list(self.off), self.exp)


def identity_state():
    return State([IDENTITY_DIAG] * CHANNELS, [(0, 0)] * len(OFF_PAIRS), 0)


# Word 0 slots 0 to 3 hold the diagonal pairs {D_(p+4), D_p}; every other slot holds
# one off-diagonal entry. Each word feeds the four lanes for four cycles (lane = row mod 4).
STATE_WORDS = [
    [None, None, None, None, (0, 3), (1, 2), (4, 7), (5, 6)],
    [(0, 4), (1, 5), (2, 6), (3, 7), (0, 1), (0, 5), (2, 3), (2, 7)],
    [(0, 2), (0, 6), (1, 3), (1, 7), (1, 4), (3, 6), (0, 7), (1, 6)],
    [(4, 5), (2, 4), (4, 6), (3, 4), (2, 5), (3, 5), (5, 7), (6, 7)],
]


def pack_state(state):
    bits = 0
    for w, slots in enumerate(STATE_WORDS):
        for p, pair in enumerate(slots):
            if pair is None:
                word = ((state.diag[p + 4] & 0xFFFF) << 16) | (state.diag[p] & 0xFFFF)
            else:
                re, im = state.off[OFF_INDEX[pair]]
                word = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
            bits |= word << (256 * w + 32 * p)
    return bits


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_state(bits, e):
    diag = [0] * CHANNELS
    off = [(0, 0)] * len(OFF_PAIRS)
    for w, slots in enumerate(STATE_WORDS):
        for p, pair in enumerate(slots):
            word = bits >> (256 * w + 32 * p)
            if pair is None:
                diag[p] = _signed16(word)
                diag[p + 4] = _signed16(word >> 16)
            else:
                off[OFF_INDEX[pair]] = (_signed16(word), _signed16(word >> 16))
    return State(diag, off, e)


def state_words(state):
    """The four 256-bit words of a gate, word 0 first."""
    bits = pack_state(state)
    return [(bits >> (256 * w)) & ((1 << 256) - 1) for w in range(4)]


# SAMPLE BEATS

def sample_from_beats(beats):
    """Eight (re, im) 12-bit channels from the three 64-bit beats of a gate."""
    word = beats[0] | (beats[1] << 64) | (beats[2] << 128)
    channels = []
    for j in range(CHANNELS):
        field24 = word >> (24 * j)
        channels.append((_signed12(field24), _signed12(field24 >> 12)))
    return channels


def beats_from_sample(x):
    word = 0
    for j, (re, im) in enumerate(x):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * j)
    return [(word >> (64 * b)) & ((1 << 64) - 1) for b in range(3)]


def _signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# UPDATE

def new_stats():
    return {"alpha_clamp": 0, "off_saturate": 0, "diag_saturate": 0,
            "diag_clamp": 0, "halve": 0, "exp_cap": 0}


def update_detail(state, x, d):
    """One rank-one update. Returns the new state and every intermediate value."""
    stats = new_stats()
    md, ed = float_unpack(d)
    e = state.exp
    n = CHANNELS

    # k = M x, exact
    k = []
    for i in range(n):
        acc_re = 0
        acc_im = 0
        for j in range(n):
            mre, mim = state.entry(i, j)
            xre, xim = x[j]
            acc_re += mre * xre - mim * xim
            acc_im += mre * xim + mim * xre
        k.append((acc_re, acc_im))

    # k_hat, 16 bits by a common shift
    sk = normalise_shift([p for pair in k for p in pair])
    k_hat = [(re >> sk, im >> sk) for re, im in k]

    # alpha on k_hat, clamped, plus the bound of what the shift dropped
    alpha = sum(xre * kre + xim * kim for (xre, xim), (kre, kim) in zip(x, k_hat))
    if alpha < 0:
        stats["alpha_clamp"] += 1
    spread = sum(abs(xre) + abs(xim) for xre, xim in x)
    alpha_bound = max(alpha, 0) + spread

    # denominator d * 2^(14+e) + alpha_bound * 2^sk, rounded up
    d_exp = ed + 14 + e
    base = min(d_exp, sk)
    total = (md << (d_exp - base)) + (alpha_bound << (sk - base))
    den_m, den_e = ceil_float(total, base)
    recip = reciprocal(den_m)

    # k' = g k_hat, rounded to nearest
    k_prime = [((re * recip + (1 << 14)) >> 15, (im * recip + (1 << 14)) >> 15)
               for re, im in k_hat]
    sh = 2 * sk - 15 - den_e
    # sh <= 0 whenever k is not zero: the RTL's shifters rely on it
    assert sh <= 0 or not any(re or im for re, im in k_hat)

    # rank-one products P_ij = k'_i conj(k_hat_j)
    prod = {}
    for i in range(n):
        for j in range(i, n):
            pre, pim = k_prime[i]
            hre, him = k_hat[j]
            if i == j:
                prod[(i, j)] = (pre * hre + pim * him, 0)
            else:
                prod[(i, j)] = (pre * hre + pim * him, pim * hre - pre * him)

    # diagonal bias, a bound on the row sums of the error matrix
    magnitude = [abs(re) + abs(im) for re, im in k_hat]
    row_sum = sum(magnitude) + 8 * max(magnitude)
    bias_product = shift_ceil(17 * row_sum, sh - 3)
    bias_round = BIAS_ROUND
    bias_round_halve = BIAS_ROUND_HALVE
    if row_sum == 0:
        # k = 0 leaves the state exact, so a zero sample changes nothing
        bias_round = 0
        bias_round_halve = 0
    bias = bias_round + bias_product

    # new diagonal in old units with 13 fraction bits
    def diag_fixed(bias_value):
        return [((state.diag[i] + bias_value) << DIAG_FRACTION)
                - shift_floor(prod[(i, i)][0], sh + DIAG_FRACTION) for i in range(n)]

    def fits(value, s):
        return shift_ceil(value, s - DIAG_FRACTION) <= DIAG_MAX

    diag_q = diag_fixed(bias)
    peak = max(diag_q)
    shift_cap = min(SHIFT_MAX, EXP_MAX - e)
    s = None
    for candidate in range(shift_cap, -1, -1):
        if fits(peak, candidate):
            s = candidate
            break
    if s is None:
        if e > 0:
            s = -1
            stats["halve"] += 1
            bias = bias_round_halve + bias_product
            diag_q = diag_fixed(bias)
            peak = max(diag_q)
        else:
            s = 0
    if s == shift_cap and shift_cap < SHIFT_MAX and fits(peak, s + 1):
        stats["exp_cap"] += 1

    diag = []
    for value in diag_q:
        new = shift_ceil(value, s - DIAG_FRACTION)
        if new > DIAG_MAX:
            stats["diag_saturate"] += 1
            new = DIAG_MAX
        if new < 1:
            stats["diag_clamp"] += 1
            new = 1
        diag.append(new)

    # off-diagonal entries at the new exponent, rounded to nearest
    t = sh + s + 1
    off = []
    for (i, j), (ore, oim) in zip(OFF_PAIRS, state.off):
        pre, pim = prod[(i, j)]
        parts = []
        for old, p in ((ore, pre), (oim, pim)):
            value = (shift_floor(old, s + 1) + 1 + shift_floor(-p, t)) >> 1
            if value != saturate16(value):
                stats["off_saturate"] += 1
                value = saturate16(value)
            parts.append(value)
        off.append(tuple(parts))

    new_state = State(diag, off, e + s)
    detail = {
        "k": k, "sk": sk, "k_hat": k_hat, "alpha": alpha, "spread": spread,
        "den": (den_m, den_e), "recip": recip, "k_prime": k_prime, "sh": sh,
        "prod": prod, "bias": bias, "shift": s, "diag_fixed": diag_q,
    }
    return new_state, stats, detail


def update(state, x, d):
    """Update a gate's state with sample x (eight (re, im)) and the scalar float d."""
    new_state, stats, _ = update_detail(state, x, d)
    return new_state, stats


# SCAN

def scan_detail(state, steering, d_last):
    md, ed = float_unpack(d_last)
    stats = {"q_floor": 0}
    powers = []
    details = []
    for vector in steering:
        y = []
        for i in range(CHANNELS):
            acc_re = 0
            acc_im = 0
            for j in range(CHANNELS):
                mre, mim = state.entry(i, j)
                sre, sim = vector[j]
                acc_re += mre * sre - mim * sim
                acc_im += mre * sim + mim * sre
            y.append((acc_re, acc_im))
        sy = normalise_shift([p for pair in y for p in pair])
        y_hat = [(re >> sy, im >> sy) for re, im in y]
        q = sum(sre * yre + sim * yim for (sre, sim), (yre, yim) in zip(vector, y_hat))
        if q < 1:
            stats["q_floor"] += 1
            q = 1
        width = q.bit_length()
        eq = width - 16
        mq = q >> eq if eq >= 0 else q << -eq
        recip = reciprocal(mq)
        product = md * recip
        pwidth = product.bit_length()
        mantissa = product >> (pwidth - 17)
        exponent = pwidth + 11 + ed + state.exp - eq - sy
        assert -126 <= exponent <= 127
        word = ((exponent + 127) << 23) | ((mantissa & 0xFFFF) << 7)
        powers.append(word)
        details.append({"y": y, "sy": sy, "y_hat": y_hat, "q": q, "recip": recip})
    return powers, stats, details


def scan(state, steering, d_last):
    """The 16 binary32 powers of a gate after the last update of its dwell."""
    powers, _, _ = scan_detail(state, steering, d_last)
    return powers


def binary32_value(word):
    return float(np.frombuffer(np.uint32(word).tobytes(), dtype=np.float32)[0])


# DOUBLE-PRECISION REFERENCE

def steering_matrix(steering):
    """Steering vectors as complex rows, 1.0 = 16384."""
    return np.array([[complex(re, im) / STEER_ONE for re, im in v] for v in steering])


def sample_vector(x):
    return np.array([complex(re, im) for re, im in x])


def reference_recursion(samples, d_values, steering=None):
    """Floating recursion Q <- Q - g k k^H on the given pulse scalars."""
    q = np.eye(CHANNELS, dtype=complex)
    for x, d in zip(samples, d_values):
        v = sample_vector(x)
        k = q @ v
        alpha = np.real(np.vdot(v, k))
        q = q - np.outer(k, k.conj()) / (d + alpha)
    result = {"q": q, "d_last": d_values[len(samples) - 1]}
    if steering is not None:
        s = steering_matrix(steering)
        result["power"] = np.array([result["d_last"] / np.real(np.vdot(row, q @ row))
                                    for row in s])
    return result


def reference_direct(samples, d_values, steering):
    """Capon power 1 / (s^H R^-1 s) with R = d_(L-1) (I + sum x x^H / d_n)."""
    count = len(samples)
    inverse = np.eye(CHANNELS, dtype=complex)
    for x, d in zip(samples, d_values):
        v = sample_vector(x)
        inverse += np.outer(v, v.conj()) / d
    r = d_values[count - 1] * inverse
    r_inv = np.linalg.inv(r)
    s = steering_matrix(steering)
    return np.array([1.0 / np.real(np.vdot(row, r_inv @ row)) for row in s])


def reference_d(delta, lam, pulses):
    """d_n = delta * lambda^(n+1) in double precision."""
    lam_value = lam / LAMBDA_ONE
    return [delta * lam_value ** (n + 1) for n in range(pulses)]


def model_d(delta, lam, pulses):
    """The model's own d_n as doubles."""
    return [float_value(d) for d in d_sequence(delta, lam, pulses)]


def run_dwell(samples, delta, lam, steering):
    """Model a whole dwell of one gate; returns powers, final state and summed stats."""
    d_values = d_sequence(delta, lam, len(samples))
    state = identity_state()
    totals = new_stats()
    for x, d in zip(samples, d_values):
        state, stats = update(state, x, d)
        for key, value in stats.items():
            totals[key] += value
    powers, scan_stats, _ = scan_detail(state, steering, d_values[-1])
    totals.update(scan_stats)
    return powers, state, totals

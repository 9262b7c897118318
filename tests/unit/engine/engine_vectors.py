#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import arith  # noqa: E402

# PLAN WORDS READ BY THE BENCH
PLAN_SAMPLES = 0
PLAN_WRITES = 1
PLAN_EXPONENTS = 2
PLAN_POWERS = 3
PLAN_GATES = 4
PLAN_PULSES = 5
PLAN_INPUT_GAP = 6       # percent of cycles with no beat offered
PLAN_OUTPUT_STALL = 7    # percent of cycles with the output not ready
PLAN_GATE_PAUSE = 8      # idle cycles before each gate's first beat
PLAN_DWELLS = 9
PLAN_SIZE = 16

MODES = {
    # gates, pulses, dwells, input gap, output stall, pause
    "workload": (48, 16, 1, 0, 0, 0),
    "random":   (7, 17, 2, 30, 40, 0),
    "single":   (1, 16, 2, 0, 0, 0),
    "pair":     (2, 16, 2, 0, 0, 0),
    "latency":  (4, 16, 1, 0, 0, 120),
    "corner":   (3, 64, 2, 10, 10, 0),
}

# Loading and forgetting of the corner dwells: a strong source against the
# smallest loading drives the exponent to its cap, and tiny samples against a
# large loading let the bias carry the diagonal past 32767, so the state halves.
CORNER_DWELLS = [(1, 16384), (300000, 32768)]


def steering_table(rng, random_table):
    table = []
    for v in range(arith.VECTORS):
        if random_table:
            table.append([(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (8, 2))])
        else:
            u = -0.9 + 1.8 * v / (arith.VECTORS - 1)
            table.append([(int(round(16384 * np.cos(np.pi * u * m))),
                           int(round(16384 * np.sin(np.pi * u * m)))) for m in range(8)])
    return table


def table_words(table):
    words = []
    for v in range(arith.VECTORS):
        for m in range(4):
            low = table[v][2 * m]
            high = table[v][2 * m + 1]
            element_low = ((low[1] & 0xFFFF) << 16) | (low[0] & 0xFFFF)
            element_high = ((high[1] & 0xFFFF) << 16) | (high[0] & 0xFFFF)
            words.append(element_low | (element_high << 32))
    return words


def gate_samples(rng, mode, gates, pulses, table):
    """Samples [pulse][gate] as eight (re, im) pairs."""
    s = arith.steering_matrix(table)
    data = []
    sources = [int(rng.integers(arith.VECTORS)) for _ in range(gates)]
    amplitudes = [float(rng.choice([0.0, 300.0, 1500.0])) for _ in range(gates)]
    noise = float(rng.choice([3.0, 40.0, 400.0]))
    for n in range(pulses):
        row = []
        for g in range(gates):
            if mode == "corner" and g == 0:
                if n == 0:
                    v = 20.0 * np.exp(2j * np.pi * rng.random(8))
                else:
                    v = 1.5 * (rng.standard_normal(8) + 1j * rng.standard_normal(8))
                x = [(int(round(c.real)), int(round(c.imag))) for c in v]
            elif mode == "corner" and g == 1:
                a = 2000.0 * np.exp(2j * np.pi * rng.random())
                v = a * s[3] + 2.0 * (rng.standard_normal(8) + 1j * rng.standard_normal(8))
                x = [(int(np.clip(round(c.real), -2048, 2047)), int(np.clip(round(c.imag), -2048, 2047)))
                     for c in v]
            elif mode == "corner":
                x = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, (8, 2))]
            elif mode == "random" and rng.random() < 0.05:
                x = [(int(a), int(b)) for a, b in rng.integers(-2048, 2048, (8, 2))]
            elif mode == "random" and rng.random() < 0.05:
                x = [(0, 0)] * 8
            else:
                a = amplitudes[g] * np.exp(2j * np.pi * rng.random())
                v = a * s[sources[g]] + noise * (rng.standard_normal(8) + 1j * rng.standard_normal(8))
                x = [(int(np.clip(round(c.real), -2048, 2047)), int(np.clip(round(c.imag), -2048, 2047)))
                     for c in v]
            row.append(x)
        data.append(row)
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=sorted(MODES), default="workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    gates, pulses, dwells, input_gap, output_stall, pause = MODES[args.mode]
    table = steering_table(rng, args.mode == "random")

    samples = []
    writes = []
    exponents = []
    powers = []
    stats = arith.new_stats()
    for dwell in range(dwells):
        lam = int(rng.integers(28672, 32769))
        delta = int(rng.choice([30, 3000, 300000]))
        if args.mode == "corner":
            delta, lam = CORNER_DWELLS[dwell]
        d_values = arith.d_sequence(delta, lam, pulses)
        data = gate_samples(rng, args.mode, gates, pulses, table)
        states = [arith.identity_state() for _ in range(gates)]
        for n in range(pulses):
            for g in range(gates):
                x = data[n][g]
                state = arith.identity_state() if n == 0 else states[g]
                state, step = arith.update(state, x, d_values[n])
                for key, value in step.items():
                    stats[key] += value
                states[g] = state
                flags = (int(n == 0) | (int(n == pulses - 1) << 1) | (int(g == gates - 1) << 2))
                for b, beat in enumerate(arith.beats_from_sample(x)):
                    samples.append(beat | (b << 64) | (g << 66) | (flags << 74) | (d_values[n] << 77))
                for w, word in enumerate(arith.state_words(state)):
                    writes.append(word | (w << 256) | (g << 258))
                exponents.append(state.exp | (g << 5))
                if n == pulses - 1:
                    words = arith.scan(state, table, d_values[n])
                    for i in range(8):
                        last = int(g == gates - 1 and i == 7)
                        powers.append(words[2 * i] | (words[2 * i + 1] << 32) | (last << 64))

    os.makedirs(args.out, exist_ok=True)

    def dump(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    plan = [0] * PLAN_SIZE
    plan[PLAN_SAMPLES] = len(samples)
    plan[PLAN_WRITES] = len(writes)
    plan[PLAN_EXPONENTS] = len(exponents)
    plan[PLAN_POWERS] = len(powers)
    plan[PLAN_GATES] = gates
    plan[PLAN_PULSES] = pulses
    plan[PLAN_INPUT_GAP] = input_gap
    plan[PLAN_OUTPUT_STALL] = output_stall
    plan[PLAN_GATE_PAUSE] = pause
    plan[PLAN_DWELLS] = dwells
    dump("plan.hex", plan, 8)
    dump("samples.hex", samples, 26)
    dump("writes.hex", writes, 67)
    dump("exponents.hex", exponents, 4)
    dump("powers.hex", powers, 17)
    dump("steering.hex", table_words(table), 16)
    summary = ", ".join(f"{key} {value}" for key, value in stats.items())
    print(f"{args.mode} seed {args.seed}: {len(samples)} beats, {len(writes)} writes, "
          f"{len(powers)} power beats; {summary}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "engine"))
import arith  # noqa: E402
import engine_vectors  # noqa: E402

# PLAN WORDS READ BY THE BENCH
PLAN_GATES = 0
PLAN_POWERS = 1
PLAN_DWELLS = 2
PLAN_OUTPUT_STALL = 3    # percent of cycles with the output not ready
PLAN_RECIP_STALL = 4     # percent of cycles with the reciprocal taken by the engine's own chain
PLAN_SCHEDULE = 5        # 0 random, 1 tight
PLAN_SIZE = 16

SCHEDULE_RANDOM = 0
SCHEDULE_TIGHT = 1

MODES = {
    # gates a dwell, dwells, output stall, reciprocal stall, schedule
    "random": (3, 2, 20, 15, SCHEDULE_RANDOM),
    "stall":  (2, 2, 70, 30, SCHEDULE_RANDOM),
    "tight":  (3, 2, 0, 0, SCHEDULE_TIGHT),
}


def final_states(rng, gates, table):
    """Final states of gates after a 16-pulse dwell, and the dwell's last d."""
    data = engine_vectors.gate_samples(rng, "workload", gates, 16, table)
    lam = int(rng.integers(28672, 32769))
    delta = int(rng.choice([30, 3000, 300000]))
    d_values = arith.d_sequence(delta, lam, 16)
    states = [arith.identity_state() for _ in range(gates)]
    for n in range(16):
        for g in range(gates):
            states[g], _ = arith.update(states[g], data[n][g], d_values[n])
    return states, d_values[-1]


def accumulator_word(y):
    """The eight rows of y as the bench drives them, {im[35:0], re[35:0]} per row, row 0 lowest."""
    word = 0
    for row, (re, im) in enumerate(y):
        assert -(1 << 35) <= re < 1 << 35 and -(1 << 35) <= im < 1 << 35
        word |= (((im & ((1 << 36) - 1)) << 36) | (re & ((1 << 36) - 1))) << (72 * row)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=sorted(MODES), default="random")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    gates_per_dwell, dwells, output_stall, recip_stall, schedule = MODES[args.mode]

    gates = []
    vectors = []
    powers = []
    shifts = []
    table = engine_vectors.steering_table(rng, False)
    for dwell in range(dwells):
        states, d_last = final_states(rng, gates_per_dwell, table)
        for g, state in enumerate(states):
            gate_last = int(g == gates_per_dwell - 1)
            gates.append(state.exp | (d_last << 5) | (gate_last << 29))
            words, _, details = arith.scan_detail(state, table, d_last)
            for detail in details:
                vectors.append(accumulator_word(detail["y"]))
                shifts.append(detail["sy"])
            for i in range(8):
                last = int(gate_last and i == 7)
                powers.append(words[2 * i] | (words[2 * i + 1] << 32) | (last << 64))

    # The tight schedule issues an odd vector's quadratic ops early against the even vector
    # before it, which shows only where the two shifts of y differ
    changes = sum(1 for a, b in zip(shifts, shifts[1:]) if a != b)
    early_changes = sum(1 for n in range(0, len(shifts) - 1, 2) if shifts[n] != shifts[n + 1])
    if schedule == SCHEDULE_TIGHT and early_changes == 0:
        sys.exit("scan_vectors: no even vector differs from the next in the shift of y, so the tight case tests nothing")

    os.makedirs(args.out, exist_ok=True)

    def dump(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    plan = [0] * PLAN_SIZE
    plan[PLAN_GATES] = len(gates)
    plan[PLAN_POWERS] = len(powers)
    plan[PLAN_DWELLS] = dwells
    plan[PLAN_OUTPUT_STALL] = output_stall
    plan[PLAN_RECIP_STALL] = recip_stall
    plan[PLAN_SCHEDULE] = schedule
    dump("plan.hex", plan, 8)
    dump("gates.hex", gates, 8)
    dump("vectors.hex", vectors, 144)
    dump("powers.hex", powers, 17)
    dump("steering.hex", engine_vectors.table_words(table), 16)
    print(f"{args.mode} seed {args.seed}: {len(gates)} gates, {len(powers)} power beats, "
          f"{changes} of {len(shifts) - 1} vector pairs change the shift of y, {early_changes} from an even vector")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Shortfall of the background below P_ref over many dwells of the strong-source scene."""

import argparse
from multiprocessing import Pool

import numpy as np

import arith
from test_arith import LOADING, NOISE, source_dwell, steering_table, powers


def shortfall(task):
    seed, dwell, lam, pulses, amplitude = task
    rng = np.random.default_rng([seed, lam, pulses, amplitude, dwell])
    table = steering_table()
    vector = int(rng.integers(arith.VECTORS))
    samples = source_dwell(rng, amplitude, vector, pulses)
    delta = int(LOADING * NOISE ** 2)
    words, _, _ = arith.run_dwell(samples, delta, lam, table)
    value = powers(words)
    reference = arith.reference_direct(samples, arith.model_d(delta, lam, pulses), table)
    background = [v for v in range(arith.VECTORS) if abs(v - vector) > 1]
    return (int(np.argmax(value)) == vector,
            float((10 * np.log10(reference[background] / value[background])).max()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lam", type=int, nargs="+", default=[32768, 30720])
    parser.add_argument("--pulses", type=int, nargs="+", default=[16, 64])
    parser.add_argument("--amplitude", type=int, nargs="+", default=[500, 1000, 2000])
    parser.add_argument("--dwells", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    print(f"{'lambda':>7} {'pulses':>6} {'amplitude':>9} {'dwells':>6} {'peak off':>8} "
          f"{'> 4.5 dB':>8} {'> 5 dB':>6} {'> 6.5 dB':>8} {'99 %':>6} {'worst':>6}")
    with Pool(args.jobs) as pool:
        for lam in args.lam:
            for pulses in args.pulses:
                for amplitude in args.amplitude:
                    tasks = [(args.seed, dwell, lam, pulses, amplitude) for dwell in range(args.dwells)]
                    results = pool.map(shortfall, tasks)
                    peaks = sum(1 for found, _ in results if not found)
                    db = np.array([value for _, value in results])
                    print(f"{lam / 32768:>7.4f} {pulses:>6} {amplitude:>9} {args.dwells:>6} {peaks:>8} "
                          f"{int((db > 4.5).sum()):>8} {int((db > 5.0).sum()):>6} {int((db > 6.5).sum()):>8} "
                          f"{np.percentile(db, 99):>6.2f} {db.max():>6.2f}", flush=True)


if __name__ == "__main__":
    main()

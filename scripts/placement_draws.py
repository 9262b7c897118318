#!/usr/bin/env python3
"""Choose the placement draw with the least plain wire after global placement.

Each draw's flow variant holds 3_3_place_gp.wire, the plain wire in um that the
global placement stage writes (flow/global_place_release.tcl). The script writes
a table of the draws to --table and prints the chosen draw number on standard
output. Ties go to the lower draw number. It fails on a draw whose wire file is
missing, empty or unreadable, and on an empty list of draws.
"""
import argparse
import math
import os
import sys


def fail(text):
    print(f"FAIL placement_draws: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--results", required=True, help="folder that holds the draw_N variants")
    parser.add_argument("--draws", required=True, help="draw numbers, separated by spaces")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        draws = [int(word) for word in args.draws.split()]
    except ValueError:
        fail(f"draw list '{args.draws}' is not a list of numbers")
    if not draws:
        fail("no draws given")

    wires = {}
    for draw in draws:
        path = os.path.join(args.results, f"draw_{draw}", "3_3_place_gp.wire")
        try:
            with open(path) as handle:
                text = handle.read().split()
        except OSError as error:
            fail(f"draw {draw}: {error}")
        if len(text) != 1:
            fail(f"draw {draw}: {path} does not hold one figure")
        try:
            wire = float(text[0])
        except ValueError:
            fail(f"draw {draw}: {path} holds '{text[0]}'")
        if not math.isfinite(wire) or wire <= 0:
            fail(f"draw {draw}: wire {wire} is not a length")
        wires[draw] = wire

    chosen = min(draws, key=lambda draw: (wires[draw], draw))
    lines = ["draw  plain wire after global placement (m)"]
    for draw in sorted(draws, key=lambda draw: (wires[draw], draw)):
        mark = "  chosen" if draw == chosen else ""
        lines.append(f"{draw:4d}  {wires[draw] / 1e6:.3f}{mark}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), file=sys.stderr)
    print(chosen)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Choose the clock tree whose clock network draws the least power.

The flow builds the tree once for each buffer distance, each in a flow variant
tree_D of its own. Each variant holds 4_1_cts.clock_power, the power in W of the
tree's cells and nets on placed estimates at the slow corner (flow/post_cts.tcl).
The script writes a table of the trees to --table and prints the chosen distance
on standard output. Ties go to the shorter distance. It fails on a tree whose
figure is missing, empty or unreadable, and on an empty list of distances.
"""
import argparse
import math
import os
import sys


def fail(text):
    print(f"FAIL tree_choice: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--results", required=True, help="folder that holds the tree_D variants")
    parser.add_argument("--distances", required=True, help="buffer distances in um, separated by spaces")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        distances = [int(word) for word in args.distances.split()]
    except ValueError:
        fail(f"distance list '{args.distances}' is not a list of whole numbers")
    if not distances:
        fail("no distances given")

    powers = {}
    for distance in distances:
        path = os.path.join(args.results, f"tree_{distance}", "4_1_cts.clock_power")
        try:
            with open(path) as handle:
                text = handle.read().split()
        except OSError as error:
            fail(f"tree at {distance} um: {error}")
        if len(text) != 1:
            fail(f"tree at {distance} um: {path} does not hold one figure")
        try:
            power = float(text[0])
        except ValueError:
            fail(f"tree at {distance} um: {path} holds '{text[0]}'")
        if not math.isfinite(power) or power <= 0:
            fail(f"tree at {distance} um: power {power} is not a power")
        powers[distance] = power

    chosen = min(distances, key=lambda distance: (powers[distance], distance))
    lines = ["buffer distance (um)  clock network power on placed estimates, slow corner (mW)"]
    for distance in sorted(distances, key=lambda distance: (powers[distance], distance)):
        mark = "  chosen" if distance == chosen else ""
        lines.append(f"{distance:20d}  {powers[distance] * 1e3:.3f}{mark}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), file=sys.stderr)
    print(chosen)


if __name__ == "__main__":
    main()

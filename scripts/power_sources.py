#!/usr/bin/env python3
"""Feed points of the supply nets for the IR drop analysis, from a routed DEF.

The block's supply pins are its upright TopMetal1 straps, and the receiver top
joins them from level TopMetal2 straps. Each feed point is a crossing of a
TopMetal1 strap with a TopMetal2 strap of the same net, on the top's pitch.
The lines printed are the [power] sources of the sign-off configuration.
"""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal1"


class Unreadable(Exception):
    pass


def read_straps(path, nets):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    straps = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
            if x0 != x1:
                raise Unreadable(f"{path}: a {LAYER} strap of {name.group(1)} is not upright")
            straps.setdefault(name.group(1), []).append((x0, min(y0, y1), max(y0, y1), int(width) / scale))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="first net first on the top's straps")
    parser.add_argument("--pitch", type=float, required=True, help="um between the top's straps of one net")
    parser.add_argument("--offset", type=float, required=True, help="um from the die's bottom edge to the first strap's centre")
    parser.add_argument("--spacing", type=float, required=True, help="um between the centres of the nets' straps")
    args = parser.parse_args()

    try:
        die, straps = read_straps(args.def_file, set(args.nets))
    except (OSError, Unreadable) as error:
        print(f"FAIL sources: {error}")
        return 1

    lines = []
    for index, net in enumerate(args.nets):
        if not straps.get(net):
            print(f"FAIL sources: {net} has no {LAYER} strap in {args.def_file}")
            return 1
        points = []
        first = die[1] + args.offset + index * args.spacing
        for x, low, high, width in sorted(straps[net]):
            y = first
            while y <= die[3]:
                if low + width / 2 <= y <= high - width / 2:
                    points.append((x, y))
                y += args.pitch
        if not points:
            print(f"FAIL sources: no strap of the top crosses a {LAYER} strap of {net}")
            return 1
        text = ", ".join(f'["{LAYER}", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"# {net}: {len(straps[net])} straps, {len(points)} feed points", file=sys.stderr)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

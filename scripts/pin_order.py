#!/usr/bin/env python3
"""Writes the block's pins in order along each edge, from the routed DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


ORIENTS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_pins(path):
    """Die box and every pin's name, direction, use and shapes, in microns."""
    with open(path) as handle:
        text = ""
        for line in handle:
            text += line
            if line.startswith("END PINS"):
                break
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    statements = [item for item in re.split(r";\s*\n", section.group(2)) if item.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} pins read, {section.group(1)} declared")

    pins = []
    for statement in statements:
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                continue
            if not place or place.group(3) not in ORIENTS:
                raise Unreadable(f"{path}: pin {name} is not placed in N, S, FN or FS")
            x, y = int(place.group(1)), int(place.group(2))
            sx, sy = ORIENTS[place.group(3)]
            for layer, *corners in rects:
                x0, y0, x1, y1 = (int(value) for value in corners)
                xs = sorted((x + sx * x0, x + sx * x1))
                ys = sorted((y + sy * y0, y + sy * y1))
                shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    return box, pins


def edge_of(shape, box):
    """The die edge that a shape touches, or none."""
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = box
    edges = [name for name, touches in (("west", x0 <= left), ("east", x1 >= right),
                                         ("south", y0 <= bottom), ("north", y1 >= top)) if touches]
    return edges[0] if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--header", required=True, help="first line of the file, after '# '")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        box, pins = read_pins(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL pins: {error}")
        return 1

    rows = []
    failures = []
    for pin in pins:
        for shape in pin["shapes"]:
            layer, x0, y0, x1, y1 = shape
            if pin["use"] in ("power", "ground"):
                # Supply straps cross the die; they are listed by their x position
                rows.append(("top", (x0 + x1) / 2, pin, layer, x1 - x0, y1 - y0))
                continue
            edge = edge_of(shape, box)
            if edge is None:
                failures.append(f"{pin['name']} on {layer} touches no single die edge")
            elif edge in ("west", "east"):
                rows.append((edge, (y0 + y1) / 2, pin, layer, y1 - y0, x1 - x0))
            else:
                rows.append((edge, (x0 + x1) / 2, pin, layer, x1 - x0, y1 - y0))
    if failures:
        for failure in failures:
            print(f"FAIL pins: {failure}")
        return 1

    edges = ("west", "east", "south", "north", "top")
    rows.sort(key=lambda row: (edges.index(row[0]), row[1], row[2]["name"]))
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# {args.header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["edge", "order", "pin", "direction", "use", "layer", "position_um", "width_um", "depth_um"])
        order = {}
        for edge, position, pin, layer, width, depth in rows:
            order[edge] = order.get(edge, 0) + 1
            writer.writerow([edge, order[edge], pin["name"], pin["direction"], pin["use"], layer,
                             f"{position:.3f}", f"{width:.3f}", f"{depth:.3f}"])
    counts = ", ".join(f"{edge} {count}" for edge, count in order.items())
    print(f"CHECK pins: {args.out} holds {len(rows)} pin shapes of {len(pins)} pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

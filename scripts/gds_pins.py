#!/usr/bin/env python3
"""Holds the block pins of a streamed GDS to its DEF, and adds what is missing.

Every DEF pin shape must stand in the top cell as metal (drawing datatype), as a
pin shape (pin datatype) and with a text label of its net on the label datatype,
so that LVS finds the ports and the receiver top's wires end on real metal.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class Unreadable(Exception):
    pass


# LAYER MAP
def read_map(path):
    """Datatypes of each routing layer: metal, pin and label."""
    layers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
            continue
        purposes = purposes.split(",")
        if "NET" in purposes:
            layers.setdefault(name, {})["metal"] = (int(number), int(datatype))
        elif purposes == ["PIN", "LEFPIN"]:
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    return {name: kinds for name, kinds in layers.items() if len(kinds) == 3}


# DEF PINS
ORIENTS = {"N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False)}


def read_pins(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or PINS")
    scale = int(units.group(1))
    statements = [item for item in re.split(r";\s*\n", section.group(2)) if item.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} pins read, {section.group(1)} declared")

    shapes = []
    for statement in statements:
        net = re.search(r"\+ NET (\S+)", statement)
        if not net:
            raise Unreadable(f"{path}: a pin without a net: {statement.split()[1]}")
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                continue
            if not place or place.group(3) not in ORIENTS:
                raise Unreadable(f"{path}: pin of {net.group(1)} is not placed in N, S, FN or FS")
            x, y = int(place.group(1)), int(place.group(2))
            sx, sy, _ = ORIENTS[place.group(3)]
            for layer, *corners in rects:
                x0, y0, x1, y1 = (int(value) for value in corners)
                box = db.Box(x + sx * x0, y + sy * y0, x + sx * x1, y + sy * y1)
                shapes.append((net.group(1), layer, box, scale))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--map", required=True, type=Path)
    parser.add_argument("--out", type=Path, help="GDS with the missing shapes added; without it the input is only checked")
    args = parser.parse_args()

    try:
        layers = read_map(args.map)
        shapes = read_pins(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL pins: {error}")
        return 1
    if not shapes:
        print(f"FAIL pins: {args.def_file} has no pin shapes")
        return 1

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL pins: {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu

    missing = {"metal": 0, "pin": 0, "label": 0}
    for net, layer, box, scale in shapes:
        if layer not in layers:
            print(f"FAIL pins: {net} has a pin on {layer}, which the layer map does not stream")
            return 1
        box = db.Box(db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale).to_itype(dbu))
        for kind in ("metal", "pin"):
            # Only the top cell's own shapes around the pin count
            index = layout.layer(*layers[layer][kind])
            nearby = top.begin_shapes_rec_touching(index, box)
            nearby.max_depth = 0
            if not (db.Region(box) - db.Region(nearby)).is_empty():
                missing[kind] += 1
                top.shapes(index).insert(box)
        index = layout.layer(*layers[layer]["label"])
        labels = [shape.text.string for shape in top.shapes(index).each_touching(box) if shape.is_text()]
        if net not in labels:
            missing["label"] += 1
            top.shapes(index).insert(db.Text(net, db.Trans(box.center().x, box.center().y)))

    nets = len({net for net, _, _, _ in shapes})
    print(f"pins: {len(shapes)} shapes of {nets} nets; missing metal {missing['metal']}, "
          f"pin shapes {missing['pin']}, labels {missing['label']}")
    if args.out:
        layout.write(str(args.out))
        print(f"CHECK pins: {args.out} holds every pin as metal, pin shape and label")
        return 0
    if any(missing.values()):
        print(f"FAIL pins: {args.gds} lacks some pin shapes or labels")
        return 1
    print(f"CHECK pins: {args.gds} holds every pin as metal, pin shape and label")
    return 0


if __name__ == "__main__":
    sys.exit(main())

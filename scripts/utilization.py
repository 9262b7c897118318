#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: standard cells plus macros over the core, spares apart."""

import argparse
import re
import sys
from pathlib import Path

# Cells that fill rows or protect pins do not count as logic
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")

# Spare cells are counted apart, and the utilization that is checked leaves them out
SPARE = re.compile(r"spare_g\d{3}_")


class Unreadable(Exception):
    pass


def read_lef(path, masters, sites):
    text = path.read_text()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size or not kind:
            raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))


def read_def(path, sites):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))

    # The core is the extent of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    boxes = []
    for site, x, y, count_x, count_y in rows:
        if site not in sites:
            raise Unreadable(f"{path}: rows of the site {site}, which no LEF defines")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count_x) * width, y + int(count_y) * height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.S | re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return core, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--expect", type=float, help="percent that the utilization must match")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points around --expect")
    parser.add_argument("--at-most", type=float, help="percent that the utilization may not exceed")
    parser.add_argument("--unplaced", action="store_true", help="count cells that are not placed yet (floorplan)")
    args = parser.parse_args()

    masters, sites = {}, {}
    try:
        for lef in args.lef:
            read_lef(lef, masters, sites)
        core, components = read_def(args.def_file, sites)
    except (OSError, Unreadable) as error:
        print(f"FAIL utilization: {error}")
        return 1

    cell_area = macro_area = physical_area = spare_area = 0.0
    cells = macros = spares = 0
    for name, master, placement in components:
        if master not in masters:
            print(f"FAIL utilization: {name} is a {master}, which no LEF defines")
            return 1
        if not args.unplaced and "PLACED" not in placement and "FIXED" not in placement and "COVER" not in placement:
            print(f"FAIL utilization: {name} is not placed")
            return 1
        area, kind = masters[master]
        if kind == "BLOCK":
            macro_area += area
            macros += 1
        elif PHYSICAL_ONLY.match(master):
            physical_area += area
        elif SPARE.match(name):
            spare_area += area
            spares += 1
        else:
            cell_area += area
            cells += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_spares = 100.0 * (cell_area + macro_area + spare_area) / core_area

    rows = [
        ("core", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um", f"{core_area:.0f} um2"),
        ("standard cells", f"{cells}", f"{cell_area:.0f} um2"),
        ("spare cells", f"{spares}", f"{spare_area:.0f} um2"),
        ("macros", f"{macros}", f"{macro_area:.0f} um2"),
        ("fill, decap, diodes", "", f"{physical_area:.0f} um2"),
        ("utilization", "cells, macros, no spares", f"{utilization:.2f} %"),
        ("with the spares", "", f"{with_spares:.2f} %"),
    ]
    for row in rows:
        print(f"{row[0]:<22} {row[1]:>24} {row[2]:>16}")

    failed = False
    if args.expect is not None and abs(utilization - args.expect) > args.tolerance:
        print(f"FAIL utilization: {utilization:.2f} % without the spares is not within {args.tolerance} of {args.expect} %")
        failed = True
    if args.at_most is not None and utilization > args.at_most:
        print(f"FAIL utilization: {utilization:.2f} % without the spares is over {args.at_most} %")
        failed = True
    if not failed:
        print(f"CHECK utilization: {utilization:.2f} % without the spares ({with_spares:.2f} % with them)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

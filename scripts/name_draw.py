#!/usr/bin/env python3
"""Write the synthesized netlist with its anonymous cells named in another order.

Global placement takes the cells in the order of their names, and its result
depends on that order as much as on the circuit: release 2.2's netlist with its
anonymous names permuted placed with 0.7 to 1.0 m more wire (runs/placement_draws.rst).
Each draw number gives one fixed order. Draw 0 keeps the names as synthesized.
Names are exchanged only among anonymous cells of the same master, so that every
name keeps its cell type; the anonymous cells are all combinational, so the circuit
and every register name are unchanged.

The script fails on a netlist without anonymous cells, on an anonymous register,
and on a name given twice.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

DECLARATION = re.compile(r"^(  (sg13g2_\w+)) (_\d+_) \($", re.M)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|sdl|lgcp|slgcp)")


def fail(text):
    print(f"FAIL name_draw: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--draw", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.draw < 0:
        fail(f"draw {args.draw} is not a draw number")

    with open(args.netlist) as handle:
        text = handle.read()
    found = DECLARATION.findall(text)
    if not found:
        fail(f"{args.netlist} has no anonymous cells")
    names = [name for _, _, name in found]
    if len(set(names)) != len(names):
        fail(f"{args.netlist} declares an anonymous name twice")
    by_master = defaultdict(list)
    for _, master, name in found:
        if SEQUENTIAL.match(master):
            fail(f"anonymous register {name} ({master})")
        by_master[master].append(name)

    mapping = {}
    for group in by_master.values():
        if args.draw == 0:
            order = group
        else:
            order = sorted(group, key=lambda name: hashlib.sha256(f"{args.draw}:{name}".encode()).digest())
        mapping.update(zip(group, order))

    result = DECLARATION.sub(lambda m: f"{m.group(1)} {mapping[m.group(3)]} (", text)
    with open(args.output, "w") as handle:
        handle.write(result)
    moved = sum(1 for name, new in mapping.items() if name != new)
    print(f"name_draw: draw {args.draw}, {len(names)} anonymous cells of {len(by_master)} masters, "
          f"{moved} renamed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import Netlist
from scan_chains import trace

# Cell masters that compute the complement of each other, with their output pins
COMPLEMENTS = {
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
    "sg13g2_nand3_1": ("sg13g2_and3_1", "Y", "X"),
    "sg13g2_and3_1": ("sg13g2_nand3_1", "X", "Y"),
    "sg13g2_nor3_1": ("sg13g2_or3_1", "Y", "X"),
    "sg13g2_or3_1": ("sg13g2_nor3_1", "X", "Y"),
    "sg13g2_a21oi_1": ("sg13g2_a21o_1", "Y", "X"),
    "sg13g2_a21o_1": ("sg13g2_a21oi_1", "X", "Y"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
    "sg13g2_inv_1": ("sg13g2_buf_1", "Y", "X"),
    "sg13g2_buf_1": ("sg13g2_inv_1", "X", "Y"),
}


def replace(text, instance, new_text):
    start, end = instance.span
    return text[:start] + new_text + text[end:]


# The first register of the pattern, by name, whose D comes from a gate with a complement
def invert_gate(netlist, pattern):
    candidates = sorted(name for name, instance in netlist.instances.items()
                        if "D" in instance.pins and re.search(pattern, name))
    for name in candidates:
        driver = netlist.drivers.get(netlist.instances[name].pins["D"])
        if driver is None or driver[0].master not in COMPLEMENTS:
            continue
        gate = driver[0]
        master, old_pin, new_pin = COMPLEMENTS[gate.master]
        start, end = gate.span
        cell = netlist.text[start:end]
        cell = cell.replace(gate.master, master, 1)
        cell = re.sub(r"\." + old_pin + r"\(", "." + new_pin + "(", cell, count=1)
        print(f"fault: {gate.name} before the D of {name} is now a {master} (was {gate.master})")
        return replace(netlist.text, gate, cell)
    sys.exit(f"fault_netlist: no register matching {pattern} has a gate with a complement at D")


# The link into the middle flop of a chain is left open
def cut_chain(netlist, chain):
    flops, _, problem = trace(netlist, chain)
    if problem:
        sys.exit(f"fault_netlist: chain {chain} {problem}")
    flop = flops[len(flops) // 2]
    start, end = flop.span
    cell = re.sub(r"\.SCD\((\\\S+\s|[^()\s]*)\s*\)", ".SCD()", netlist.text[start:end], count=1)
    print(f"fault: the scan input of {flop.name}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {chain}, is open")
    return replace(netlist.text, flop, cell)


# One pin of an instance is moved to another driven net
def reconnect(netlist, name, pin, net):
    instance = netlist.instances.get(name) or netlist.instances.get("\\" + name)
    if instance is None or pin not in instance.pins:
        sys.exit(f"fault_netlist: no instance {name} with a pin {pin}")
    if net not in netlist.drivers and net not in netlist.inputs:
        sys.exit(f"fault_netlist: nothing drives {net}")
    start, end = instance.span
    written = f"{net} " if net.startswith("\\") else net
    cell = re.sub(r"\." + pin + r"\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", lambda _: f".{pin}({written})",
                  netlist.text[start:end], count=1)
    print(f"fault: {instance.name}/{pin} is on {net}, was {instance.pins[pin]}")
    return replace(netlist.text, instance, cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="capon_bf")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--invert-gate", metavar="REGISTER_PATTERN")
    kind.add_argument("--cut-chain", type=int, metavar="CHAIN")
    kind.add_argument("--reconnect", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    if args.invert_gate:
        text = invert_gate(netlist, args.invert_gate)
    elif args.reconnect:
        text = reconnect(netlist, *args.reconnect)
    else:
        text = cut_chain(netlist, args.cut_chain)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

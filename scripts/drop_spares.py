#!/usr/bin/env python3

import argparse
import re
import sys

from netlist import OUTPUT_PINS, Netlist, buffer_output, is_buffer

INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_g\d{3}_[a-z0-9]+_\d+)\s*\((.*?)\);\s*\n", re.MULTILINE | re.DOTALL)
SPARE = re.compile(r"spare_g\d{3}_([a-z0-9]+)_\d+$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# Ports and cell pins that a net reaches through buffers and inverters
def ends(netlist, net, spares):
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            found.append(("port", net))
        for instance, pin in netlist.loads.get(net, []):
            if instance.name not in spares and is_buffer(instance):
                pending.append(buffer_output(instance))
            else:
                found.append((instance.name, pin))
    return found


# A spare is used when one of its outputs reaches a port, a cell that is no spare, or
# a used spare. The scan chain through a spare flop is no use of it.
def used_spares(netlist):
    spares = {name: SPARE.match(name).group(1) for name in netlist.instances if SPARE.match(name)}
    reach = {}
    for name, kind in spares.items():
        reach[name] = []
        for pin, net in netlist.instances[name].pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            for owner, load in ends(netlist, net, spares):
                if kind == "flop" and (load == "SCD" or load.startswith("scan_out[")):
                    continue
                reach[name].append(owner)
    used = set()
    changed = True
    while changed:
        changed = False
        for name in spares:
            if name not in used and any(owner == "port" or owner not in spares or owner in used
                                        for owner in reach[name]):
                used.add(name)
                changed = True
    return set(spares), used


def drop_spares(netlist):
    spares, used = used_spares(netlist)
    if not spares:
        sys.exit("drop_spares: no spare cell in the netlist")

    dropped = set()
    count = 0

    def remove(match):
        nonlocal count
        if match.group(2) in used:
            return match.group(0)
        count += 1
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUT_PINS and net.strip():
                dropped.add(net.strip())
        return ""

    text = INSTANCE.sub(remove, netlist.text)

    # Pins left on a dropped spare's output take a constant 0: with scan_en at 0 only
    # the scan data inputs of the chain read them
    tied = 0

    def tie(match):
        nonlocal tied
        if match.group(2).strip() in dropped:
            tied += 1
            return f".{match.group(1)}(1'b0)"
        return match.group(0)

    text = PIN.sub(tie, text)
    return text, count, sorted(used), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="capon_bf")
    parser.add_argument("--used", help="file that lists the spares kept as logic, one a line")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text, count, used, tied = drop_spares(Netlist(args.netlist, args.top))
    with open(args.output, "w") as target:
        target.write(text)
    if args.used:
        with open(args.used, "w") as listing:
            listing.write("".join(f"{name}\n" for name in used))
    print(f"drop_spares: {count} spare cells dropped, {len(used)} kept as used logic, "
          f"{tied} pins on the outputs of the dropped ones tied to 0")


if __name__ == "__main__":
    main()

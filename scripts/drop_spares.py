#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_g\d{3}_[a-z0-9]+_\d+)\s*\((.*?)\);\s*\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Q", "Y", "X", "L_LO", "L_HI"}


def drop_spares(text):
    dropped = set()
    count = 0

    def remove(match):
        nonlocal count
        count += 1
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUTS and net.strip():
                dropped.add(net.strip())
        return ""

    text = INSTANCE.sub(remove, text)
    if count == 0:
        sys.exit("drop_spares: no spare cell in the netlist")

    # Pins left on a spare's output take a constant 0: with scan_en at 0 only the
    # scan data inputs of the chain read them
    tied = 0

    def tie(match):
        nonlocal tied
        if match.group(2).strip() in dropped:
            tied += 1
            return f".{match.group(1)}(1'b0)"
        return match.group(0)

    text = PIN.sub(tie, text)
    return text, count, tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text, count, tied = drop_spares(text)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_spares: {count} spare cells dropped, {tied} pins on their outputs tied to 0")


if __name__ == "__main__":
    main()

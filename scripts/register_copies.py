#!/usr/bin/env python3
"""Count the duplicated registers of the RTL in a flat netlist."""

import argparse
import re
import sys
from pathlib import Path

# COPIES
# Register, copies in the RTL, bits a copy. Each copy is a register of its own
# in the RTL, so every bit must still be a flip-flop of its own in the netlist.
LANES = 4
COPIES = [
    ("u_engine.shift_k_lane", LANES, 4),
    ("u_engine.step_lane", LANES, 5),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def flops_of(netlist):
    found = {}
    for master, name in INSTANCE.findall(netlist.read_text()):
        if re.match(r"sg13g2_s?df", master):
            found[name.lstrip("\\")] = master
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    options = parser.parse_args()

    if not options.netlist.is_file():
        print(f"FAIL register_copies: {options.netlist} cannot be read")
        return 1
    flops = flops_of(options.netlist)
    if not flops:
        print(f"FAIL register_copies: {options.netlist} holds no flip-flop")
        return 1

    failed = False
    for register, copies, bits in COPIES:
        pattern = re.compile(re.escape(register) + r"\[(\d+)\]\[(\d+)\]")
        seen = set()
        for name in flops:
            match = pattern.match(name)
            if match:
                seen.add((int(match.group(1)), int(match.group(2))))
        expected = {(copy, bit) for copy in range(copies) for bit in range(bits)}
        missing = sorted(expected - seen)
        if missing:
            failed = True
            shown = ", ".join(f"[{copy}][{bit}]" for copy, bit in missing[:8])
            print(f"FAIL register_copies: {register} has {len(seen & expected)} of {len(expected)} flip-flops,"
                  f" missing {shown}")
        else:
            print(f"register_copies: {register}, {copies} copies of {bits} bits, all {len(expected)} flip-flops kept")
    if failed:
        return 1
    print(f"register_copies: PASS, {len(COPIES)} duplicated registers in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

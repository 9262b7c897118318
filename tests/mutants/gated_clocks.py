#!/usr/bin/env python3
"""Turns every flip-flop behind a clock gate cell into one with a clock enable."""
import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("result")
    parser.add_argument("--mark-names", action="store_true", help="end every public name in _n")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module.get("cells", {})

        # GATED CLOCK NETS
        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            if pins["SCE"] != ["0"]:
                sys.exit(f"gated_clocks: {name}.{cell_name} has a test enable that is not held at 0")
            gates[pins["GCLK"][0]] = (pins["CLK"], pins["GATE"])
            del cells[cell_name]

        # FLIP-FLOPS ON THEM
        converted = 0
        for cell_name, cell in cells.items():
            clock = cell["connections"].get("CLK")
            if clock is None or clock[0] not in gates:
                continue
            if cell["type"] not in ENABLED:
                sys.exit(f"gated_clocks: {name}.{cell_name} is a {cell['type']} behind a clock gate")
            source_clock, enable = gates[clock[0]]
            if enable[0] in gates:
                sys.exit(f"gated_clocks: {name}.{cell_name} is behind two clock gates")
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = source_clock
            cell["connections"]["EN"] = enable
            cell["port_directions"]["EN"] = "input"
            converted += 1
        print(f"gated_clocks: {name}: {len(gates)} clock gates, {converted} flip-flops given their enables")

        # No other reader of a gated clock may remain
        for cell_name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input" and any(bit in gates for bit in bits):
                    sys.exit(f"gated_clocks: {name}.{cell_name} reads a gated clock at {pin}")

    # NAMES
    # equiv_make adds _gold and _gate to every name it pairs, which can meet another
    # name of the design (chain_read with _gate is chain_read_gate), so each public
    # name gets an ending of its own first.
    if args.mark_names:
        for module in design["modules"].values():
            for table in ("netnames", "cells"):
                entries = module.get(table, {})
                module[table] = {(key if key.startswith("$") else key + "_n"): value for key, value in entries.items()}

    design["modules"].pop(GATE_CELL, None)
    with open(args.result, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()

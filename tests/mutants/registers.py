#!/usr/bin/env python3
"""Cuts every register of a unit into a state input and a next-state output."""
import argparse
import json
import sys

REGISTERS = ("$dff", "$dffe")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="Yosys JSON after async2sync")
    parser.add_argument("result")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module["cells"]
        nets = module["netnames"]
        ports = module["ports"]
        used = [bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for cell in cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)]
        next_bit = max(used) + 1

        # NAMES OF BITS
        places = {}
        for name in sorted(nets):
            if name.startswith("$"):
                continue
            for index, bit in enumerate(nets[name]["bits"]):
                places.setdefault(bit, []).append((name, index))
        readers = {}
        for cell_name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        readers.setdefault(bit, []).append(cell_name)

        def name_of(bits):
            """The first public name that holds exactly these bits, with the offset of a slice."""
            for name, index in places.get(bits[0], []):
                whole = nets[name]["bits"]
                if whole[index:index + len(bits)] == bits:
                    return name if len(whole) == len(bits) else f"{name}@{index}"
            return None

        # REGISTERS
        # A register of a reset copy drives its name through the mux that async2sync put
        # behind it, and is named after that mux, so that both copies pair their registers.
        states = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] not in REGISTERS:
                if "dff" in cell["type"] or "latch" in cell["type"] or cell["type"].startswith("$mem"):
                    sys.exit(f"registers: {module_name}.{cell_name} is a {cell['type']}, which is not cut")
                continue
            q = cell["connections"]["Q"]
            state = name_of(q)
            if state is None:
                for reader in readers.get(q[0], []):
                    if cells[reader]["type"] == "$mux" and len(cells[reader]["connections"]["Y"]) == len(q):
                        state = name_of(cells[reader]["connections"]["Y"])
                        if state is not None:
                            break
            if state is None:
                sys.exit(f"registers: {module_name}.{cell_name} has no name to pair it by")
            if state in states:
                sys.exit(f"registers: {module_name}: {cell_name} and {states[state]} are both named {state}")
            states[state] = cell_name

            width = len(q)
            following = list(range(next_bit, next_bit + width))
            next_bit += width
            if cell["type"] == "$dff":
                cells[cell_name + "$next"] = {
                    "hide_name": 1, "type": "$pos", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": f"{width:b}", "Y_WIDTH": f"{width:b}"},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": cell["connections"]["D"], "Y": following},
                }
            else:
                held, loaded = q, cell["connections"]["D"]
                if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                    held, loaded = loaded, held
                cells[cell_name + "$next"] = {
                    "hide_name": 1, "type": "$mux", "attributes": {},
                    "parameters": {"WIDTH": f"{width:b}"},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": held, "B": loaded, "S": cell["connections"]["EN"], "Y": following},
                }
            del cells[cell_name]
            ports[f"state:{state}"] = {"direction": "input", "bits": q}
            ports[f"next:{state}"] = {"direction": "output", "bits": following}
            nets[f"state:{state}"] = {"hide_name": 0, "bits": q, "attributes": {}}
            nets[f"next:{state}"] = {"hide_name": 0, "bits": following, "attributes": {}}
        print(f"registers: {module_name}: {len(states)} registers cut")

    with open(args.result, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()

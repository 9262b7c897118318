#!/usr/bin/env python3
"""Completes the block's abstract LEF with antenna figures and holds it to the routed DEF."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


ORIENTS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ("TopMetal1",)
OBSTRUCTION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYER = "TopMetal2"
AREA_TOLERANCE = 0.005                # share, for areas written with fewer digits


# CELL ANTENNA FIGURES
def read_cell_antennas(paths):
    """{(master, pin): (gate area, diffusion area)} in um2, from the cells' own LEF."""
    figures = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif words[0] == "PIN" and master:
                pin = words[1]
                figures[(master, pin)] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                figures[(master, pin)][index] = max(figures[(master, pin)][index], float(words[1]))
    if not figures:
        raise Unreadable("no cell pin in the cell LEF files")
    return {key: tuple(value) for key, value in figures.items()}


# ROUTED DEF
def read_def(path):
    """Die size, pins with their shapes, and the cell pins on each port's net."""
    scale = None
    die = None
    pins = {}
    masters = {}
    port_nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                    section = line.split()[0]
                    statement = ""
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    masters[words[1]] = words[2]
                continue
            if line.lstrip().startswith("- ") and statement:
                raise Unreadable(f"{path}: a statement in {section} does not end: {statement[:80]}")
            if section == "NETS" and not statement and "( PIN " not in line and line.lstrip().startswith("- "):
                # Nets without a port need no more than their end
                if not line.rstrip().endswith(";"):
                    statement = "skip"
                continue
            if statement == "skip":
                if line.rstrip().endswith(";"):
                    statement = ""
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "PINS":
                read_pin(statement, pins, path)
            else:
                # Connections come before the first '+' of the statement
                connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                ports = [pin for kind, pin in connections if kind == "PIN"]
                for port in ports:
                    port_nets[port] = [(instance, pin) for instance, pin in connections if instance != "PIN"]
            statement = ""
    if scale is None or die is None or not pins:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    die = (die[0] / scale, die[1] / scale)
    for pin in pins.values():
        pin["shapes"] = {(layer, *(round(value / scale, 3) for value in box)) for layer, *box in pin["shapes"]}
    return die, pins, masters, port_nets


def read_pin(statement, pins, path):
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
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    pins[name] = {"direction": direction.group(1) if direction else "",
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


# ABSTRACT LEF
def read_lef(path):
    """Lines of the file and what the macro holds: size, pins and obstructions."""
    lines = Path(path).read_text().splitlines()
    macro = {"size": None, "pins": {}, "obstructions": [], "layers": set()}
    pin = None
    block = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and block is None:
            pin = words[1]
            block = "pin"
            macro["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": set(), "gate": [], "diff": [],
                                  "after_use": number}
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and len(words) > 1 and block == "pin" and words[1] == pin:
            block = pin = None
        elif words[0] == "END" and block == "obs" and len(words) == 1:
            block = None
        elif block == "pin" and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif block == "pin" and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
            macro["pins"][pin]["after_use"] = number
        elif block == "pin" and words[0] == "ANTENNAGATEAREA":
            macro["pins"][pin]["gate"].append(float(words[1]))
        elif block == "pin" and words[0] == "ANTENNADIFFAREA":
            macro["pins"][pin]["diff"].append(float(words[1]))
        elif block and words[0] == "LAYER":
            layer = words[1]
            macro["layers"].add(layer)
        elif block and words[0] == "RECT":
            box = (layer, *(round(float(value), 3) for value in words[1:5]))
            if block == "pin":
                macro["pins"][pin]["shapes"].add(box)
            else:
                macro["obstructions"].append(box)
        elif block and words[0] in ("POLYGON", "VIA", "PATH"):
            raise Unreadable(f"{path}:{number + 1}: {words[0]} is not read; only RECT shapes are")
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no macro with a SIZE and pins")
    return lines, macro


def read_spacings(path):
    """Smallest spacing of each layer of the technology LEF, in um."""
    spacings = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and layer not in spacings and words[:1] == ["SPACING"] and len(words) >= 2:
            spacings[layer] = float(words[1])
        elif layer and layer not in spacings and words[:2] == ["WIDTH", "0.00"] and len(words) >= 3:
            spacings[layer] = float(words[2])
    return spacings


def cut(box, cutter):
    """Pieces of box outside cutter."""
    layer, x0, y0, x1, y1 = box
    _, a0, b0, a1, b1 = cutter
    if min(x1, a1) <= max(x0, a0) or min(y1, b1) <= max(y0, b0):
        return [box]
    pieces = []
    if a0 > x0:
        pieces.append((layer, x0, y0, a0, y1))
    if a1 < x1:
        pieces.append((layer, a1, y0, x1, y1))
    left, right = max(x0, a0), min(x1, a1)
    if b0 > y0:
        pieces.append((layer, left, y0, right, b0))
    if b1 < y1:
        pieces.append((layer, left, b1, right, y1))
    return [piece for piece in pieces if piece[3] - piece[1] > 0.0005 and piece[4] - piece[2] > 0.0005]


def clear_pins(macro, spacings, fail):
    """Obstructions with every pin cut out, with the layer's spacing around it.

    The cut only frees metal of the pin's own net: another net's metal that close
    to a pin would be a spacing fault in the routed block.
    """
    cutters = []
    for pin in macro["pins"].values():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in spacings:
                fail(f"no spacing of {layer} in the technology LEF")
                continue
            halo = spacings[layer]
            cutters.append((layer, x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    kept = []
    for box in macro["obstructions"]:
        pieces = [box]
        for cutter in cutters:
            if cutter[0] == box[0]:
                pieces = [piece for part in pieces for piece in cut(part, cutter)]
        kept.extend(pieces)
    return kept


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlaps(first, second):
    return (first[0] == second[0] and min(first[3], second[3]) > max(first[1], second[1])
            and min(first[4], second[4]) > max(first[2], second[2]))


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= die[0]),
                                         ("south", y0 <= 0), ("north", y1 >= die[1])) if touches]
    return edges[0] if len(edges) == 1 else None


def close(value, reference):
    return abs(value - reference) <= AREA_TOLERANCE * max(abs(reference), 1e-3)


# CHECKS
def check(macro, die, def_pins, edges, fail):
    size = macro["size"]
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        fail(f"SIZE {size[0]} BY {size[1]} is not the die, {die[0]} by {die[1]}")

    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - lef_signals):
        fail(f"{name} is a pin of the DEF and not of the LEF")
    for name in sorted(lef_signals - signals):
        fail(f"{name} is a pin of the LEF and not of the DEF")

    for name in sorted(signals & lef_signals):
        shapes = macro["pins"][name]["shapes"]
        if shapes != def_pins[name]["shapes"]:
            fail(f"{name}: LEF shapes {sorted(shapes)} are not the DEF's {sorted(def_pins[name]['shapes'])}")
        wanted = [edge for edge, patterns in edges if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            fail(f"{name} belongs to no edge")
        for shape in shapes:
            if shape[0] not in SIGNAL_LAYERS:
                fail(f"{name} is on {shape[0]}, not on {' to '.join(SIGNAL_LAYERS[::len(SIGNAL_LAYERS) - 1])}")
            edge = edge_of(shape, size)
            if edge is None or (wanted and edge != wanted[0]):
                fail(f"{name} lies on the {edge or 'inside'} edge, not on the {wanted[0] if wanted else '(none)'} edge")

    supplies = {pin["use"] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        fail(f"the supply pins give {sorted(supplies)}, not POWER and GROUND")
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin["shapes"]}
            if not layers or layers - set(SUPPLY_LAYERS):
                fail(f"supply pin {name} is on {sorted(layers)}, not only on {', '.join(SUPPLY_LAYERS)}")

    layers = {shape[0] for shape in macro["obstructions"]}
    for layer in sorted(layers - set(OBSTRUCTION_LAYERS)):
        fail(f"an obstruction on {layer}")
    for layer in OBSTRUCTION_LAYERS:
        if layer not in layers:
            fail(f"no obstruction on {layer}")
    if CHIP_LAYER in macro["layers"]:
        fail(f"a shape on {CHIP_LAYER}, which belongs to the chip")
    pin_shapes = [(name, shape) for name, pin in macro["pins"].items() for shape in pin["shapes"]]
    for obstruction in macro["obstructions"]:
        for name, shape in pin_shapes:
            if overlaps(obstruction, shape):
                fail(f"the obstruction {obstruction} covers pin {name}")


def antenna_lines(macro, def_pins, masters, port_nets, cells, fail):
    """Antenna lines to add to each pin, after checking those already there."""
    added = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name not in def_pins:
            continue
        gate = diff = 0.0
        for instance, terminal in port_nets.get(name, []):
            master = masters.get(instance)
            if (master, terminal) not in cells:
                fail(f"{name}: {instance} ({master}) pin {terminal} is not in the cell LEF files")
                continue
            gate += cells[(master, terminal)][0]
            diff += cells[(master, terminal)][1]
        direction = def_pins[name]["direction"]
        if direction == "INPUT" and gate == 0.0:
            fail(f"input {name} reaches no gate")
        if direction == "OUTPUT" and diff == 0.0:
            fail(f"output {name} has no driver with a diffusion area")
        lines = []
        for keyword, value, written in (("ANTENNAGATEAREA", gate, pin["gate"]), ("ANTENNADIFFAREA", diff, pin["diff"])):
            if written and not close(max(written), value):
                fail(f"{name}: {keyword} {max(written)} in the abstract, {value:.4f} from the cells on its net")
            elif not written and value > 0.0:
                lines.append(f"    {keyword} {value:.4f} ;")
        added[name] = (gate, diff, lines)
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path, help="abstract as the timer wrote it")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lef", action="append", required=True, type=Path)
    parser.add_argument("--edge", action="append", required=True, help="EDGE=PATTERN,PATTERN")
    parser.add_argument("--header", help="first line of the file, after '# '")
    parser.add_argument("--out", type=Path, help="completed abstract; without it the input is only checked")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL lef: {text}")

    try:
        edges = [(rule.split("=", 1)[0], rule.split("=", 1)[1].split(",")) for rule in args.edge]
        spacings = read_spacings(args.tech_lef)
        cells = read_cell_antennas(args.cell_lef)
        die, def_pins, masters, port_nets = read_def(args.def_file)
        lines, macro = read_lef(args.lef)
    except (OSError, IndexError, ValueError, Unreadable) as error:
        print(f"FAIL lef: {error}")
        return 1

    if args.out:
        # ANTENNA FIGURES AND OBSTRUCTIONS
        added = antenna_lines(macro, def_pins, masters, port_nets, cells, fail)
        obstructions = clear_pins(macro, spacings, fail)
        if failures:
            print(f"FAIL lef: {len(failures)} faults in {args.lef}")
            return 1
        insertions = {macro["pins"][name]["after_use"]: extra for name, (_, _, extra) in added.items() if extra}
        output = [f"# {args.header}"]
        inside = False
        for index, line in enumerate(lines):
            if line.startswith("#"):
                continue
            if line.strip() == "OBS":
                inside = True
                output.append(line)
                for layer in OBSTRUCTION_LAYERS + tuple(sorted({box[0] for box in obstructions} - set(OBSTRUCTION_LAYERS))):
                    boxes = sorted(box for box in obstructions if box[0] == layer)
                    if boxes:
                        output.append(f"    LAYER {layer} ;")
                        output.extend(f"     RECT  {' '.join(number(value) for value in box[1:])} ;" for box in boxes)
                continue
            if inside:
                if line.strip() == "END":
                    inside = False
                    output.append(line)
                continue
            output.append(line)
            output.extend(insertions.get(index, []))
        args.out.write_text("\n".join(output) + "\n")
        removed = len(macro["obstructions"])
        written = sum(len(extra) for _, _, extra in added.values())
        print(f"antenna: {written} lines added to the abstract's own; obstructions: {removed} shapes became "
              f"{len(obstructions)} with the pins cut out")
        try:
            lines, macro = read_lef(args.out)
        except (OSError, IndexError, ValueError, Unreadable) as error:
            print(f"FAIL lef: {error}")
            return 1

    # RULES ON THE FINISHED ABSTRACT
    check(macro, die, def_pins, edges, fail)
    figures = antenna_lines(macro, def_pins, masters, port_nets, cells, fail)
    for name, (_, _, missing) in figures.items():
        for line in missing:
            fail(f"{name} lacks {line.strip()}")
    if failures:
        print(f"FAIL lef: {len(failures)} faults in {args.out or args.lef}")
        return 1

    inputs = [gate for name, (gate, _, _) in figures.items() if def_pins[name]["direction"] == "INPUT"]
    outputs = [diff for name, (_, diff, _) in figures.items() if def_pins[name]["direction"] == "OUTPUT"]
    print(f"antenna: inputs reach {min(inputs):.4f} to {max(inputs):.4f} um2 of gate, outputs drive from "
          f"{min(outputs):.4f} to {max(outputs):.4f} um2 of diffusion")
    print(f"CHECK lef: {args.out or args.lef}: {len(figures)} signal pins as placed on their edges, with antenna "
          f"figures; supplies on {', '.join(SUPPLY_LAYERS)}; obstructions on {len(OBSTRUCTION_LAYERS)} layers clear "
          f"of the pins; nothing on {CHIP_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

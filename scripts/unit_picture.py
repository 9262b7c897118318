#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells coloured by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# UNITS
# First match wins. Synthesis keeps the hierarchy only in the names of registers,
# clock gates and macros; ties carry the name of the pin that they feed. Spare
# cells are a class of their own, never a unit's logic.
UNITS = [
    ("spare", "spare cells", "#00ff00", r"spare_g\d{3}_"),
    ("lane0", "engine lane 0", "#17becf", r"u_engine\.g_lane\[0\]\."),
    ("lane1", "engine lane 1", "#2ca02c", r"u_engine\.g_lane\[1\]\."),
    ("lane2", "engine lane 2", "#9467bd", r"u_engine\.g_lane\[2\]\."),
    ("lane3", "engine lane 3", "#e377c2", r"u_engine\.g_lane\[3\]\."),
    ("engine", "update engine", "#1f4e9c", r"u_engine\."),
    ("bank0", "bank pair 0", "#d62728", r"u_bank0\."),
    ("bank1", "bank pair 1", "#ff9896", r"u_bank1\."),
    ("bank2", "bank pair 2", "#a50f15", r"u_bank2\."),
    ("bank3", "bank pair 3", "#fcae91", r"u_bank3\."),
    ("input", "FIFO and parser", "#ff7f0e", r"u_(fifo|parser)\."),
    ("steering", "steering scan", "#f0e442", r"u_(scan|steering)\."),
    ("output", "output stream", "#8c564b", r"u_output\."),
    ("other", "other", "#c7c7c7", r""),
]
UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]

# Clock, reset and scan enable nets, and nets this wide, join no units
WIDE_NET = 24
CONTROL_PINS = {"CLK", "GATE", "GCLK", "RESET_B", "SCE", "SCD", "SET_B"}
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)\w*$")

PORT_GROUPS = [
    ("input stream", "#ff7f0e", re.compile(r"s_axis_|clk_in$")),
    ("output stream", "#8c564b", re.compile(r"m_axis_")),
    ("core clock", "#d62728", re.compile(r"clk_core$")),
    ("scan and reset", "#000000", re.compile(r"scan_|rst_")),
]

# Each spare group is also drawn as a square this much wider than its cells, with
# a black frame, since its cells alone are a few pixels across.
SPARE_MARK = 12.0  # um
SPARE_FRAME = "#000000"
SPARE_GROUP = re.compile(r"spare_g(\d{3})_")

MACRO_COLOUR = "#707070"
TEXT_COLOUR = "#000000"


class Unreadable(Exception):
    pass


def read_lef(path, sizes):
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not size or not kind:
            raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))


def read_def(path):
    """Die, components, port places and the cells on each net."""
    scale = None
    die = None
    components = {}
    ports = []
    nets = []
    section = None
    port = None
    net = None
    connecting = False
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    raise Unreadable(f"{path}: component without a place: {line.strip()}")
            elif section == "PINS":
                if line.strip().startswith("- "):
                    port = line.split()[1]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port is not None:
                    ports.append((port, int(match.group(2)), int(match.group(3))))
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    connecting = True
                if connecting:
                    head = stripped.split(" + ")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if inst != "PIN":
                            net.append((inst.replace("\\", ""), pin))
                    if " + " in stripped or stripped.startswith("+") or stripped.endswith(";"):
                        connecting = False
    if scale is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not components or not nets:
        raise Unreadable(f"{path}: no COMPONENTS or NETS")
    return scale, die, components, ports, nets


def unit_of_name(name):
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return key
    return "other"


def assign_units(components, nets, sizes):
    """Named cells by hierarchy, the others by the units around them."""
    named = {}
    for name, (master, *_) in components.items():
        if sizes[master][2] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        if name.startswith("u_") or SPARE_GROUP.match(name):
            named[name] = unit_of_name(name)

    neighbours = defaultdict(list)
    for net in nets:
        cells = [inst for inst, pin in net if pin not in CONTROL_PINS and inst in components]
        if len(cells) < 2 or len(cells) > WIDE_NET:
            continue
        for inst in cells:
            neighbours[inst].extend(other for other in cells if other != inst)

    # Each round, a cell without a unit takes the commonest unit among its labelled
    # neighbours. Spares cast no vote, or the hold buffers of their chain would be spares.
    units = dict(named)
    open_cells = [name for name, (master, *_) in components.items()
                  if name not in units and sizes[master][2] != "BLOCK" and not PHYSICAL_ONLY.match(master)]
    while True:
        found = {}
        for name in open_cells:
            votes = Counter(units[other] for other in neighbours.get(name, ())
                            if other in units and units[other] != "spare")
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        units[name] = "other"
    return named, units


def cell_box(master, x, y, orient, sizes, scale):
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def add_text(cell, layer, text, x, y, height, scale):
    generator = db.TextGenerator.default_generator()
    magnification = height / generator.dheight()
    cell.shapes(layer).insert(generator.text(text, 1.0 / scale, magnification).moved(x, y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--width", type=int, default=600, help="pixels")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    sizes = {}
    try:
        for lef in args.lef:
            read_lef(lef, sizes)
        scale, die, components, ports, nets = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL picture: {error}")
        return 1
    for name, (master, *_) in components.items():
        if master not in sizes:
            print(f"FAIL picture: {name} is a {master}, which no LEF defines")
            return 1

    named, units = assign_units(components, nets, sizes)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    layers = {key: layout.layer(index, 0) for index, (key, *_) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    spare_mark_layer = layout.layer(103, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    port_layers = {label: layout.layer(110 + index, 0) for index, (label, *_) in enumerate(PORT_GROUPS)}

    die_box = db.Box(*die)
    top.shapes(die_layer).insert(db.Region(die_box.enlarged(round(3.0 * scale))) - db.Region(die_box))

    macros = []
    groups = defaultdict(db.Box)
    for name, (master, x, y, orient) in components.items():
        if sizes[master][2] == "BLOCK":
            box = cell_box(master, x, y, orient, sizes, scale)
            top.shapes(macro_layer).insert(box)
            macros.append((name, box))
        elif name in units:
            box = cell_box(master, x, y, orient, sizes, scale)
            top.shapes(layers[units[name]]).insert(box)
            group = SPARE_GROUP.match(name)
            if group:
                groups[group.group(1)] += box
    for box in groups.values():
        top.shapes(spare_mark_layer).insert(box.enlarged(round(SPARE_MARK * scale)))

    # Macro labels: bank and rank, or the steering store
    label_height = 60.0
    for name, box in macros:
        match = re.match(r"u_bank(\d)\.u_rank(\d)", name)
        label = f"b{match.group(1)} r{match.group(2)}" if match else "steer"
        add_text(top, text_layer, label, box.left + round(15 * scale), box.center().y - round(label_height / 2 * scale),
                 label_height, scale)

    # Ports as ticks out of their edge, long enough to be seen at this scale
    tick = round(60.0 * scale)
    thick = round(6.0 * scale)
    unplaced = []
    for port, x, y in ports:
        group = next((label for label, _, pattern in PORT_GROUPS if pattern.match(port)), None)
        if group is None:
            if port not in ("VDD", "VSS"):
                unplaced.append(port)
            continue
        if x <= die[0]:
            box = db.Box(x - tick, y - thick, x, y + thick)
        elif x >= die[2]:
            box = db.Box(x, y - thick, x + tick, y + thick)
        elif y <= die[1]:
            box = db.Box(x - thick, y - tick, x + thick, y)
        else:
            box = db.Box(x - thick, y, x + thick, y + tick)
        top.shapes(port_layers[group]).insert(box)
    if unplaced:
        print(f"FAIL picture: ports in no group: {', '.join(unplaced)}")
        return 1

    # LEGEND
    # Two columns below the die, one swatch and label per unit and port group
    entries = [(layers[key], label) for key, label, _, _ in UNITS]
    entries += [(macro_layer, "SRAM macro")]
    entries += [(port_layers[label], f"pins, {label}") for label, _, _ in PORT_GROUPS]
    text_height = 55.0
    row_pitch = round(95.0 * scale)
    columns = 3
    per_column = (len(entries) + columns - 1) // columns
    column_width = (die[2] - die[0]) // columns
    legend_top = die[1] - round(120.0 * scale)
    for index, (layer, label) in enumerate(entries):
        x = die[0] + (index // per_column) * column_width
        y = legend_top - (index % per_column) * row_pitch
        top.shapes(layer).insert(db.Box(x, y - round(60 * scale), x + round(80 * scale), y))
        add_text(top, text_layer, label, x + round(110 * scale), y - round(58 * scale), text_height, scale)
    legend_bottom = legend_top - per_column * row_pitch

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, colour, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int((frame or colour)[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    show(die_layer, "#000000")
    spare_colour = next(colour for key, _, colour, _ in UNITS if key == "spare")
    show(spare_mark_layer, spare_colour, SPARE_FRAME)
    for key, _, colour, _ in UNITS:
        show(layers[key], colour)
    show(macro_layer, MACRO_COLOUR, "#000000")
    show(text_layer, TEXT_COLOUR)
    for label, colour, _ in PORT_GROUPS:
        show(port_layers[label], colour)
    view.max_hier()

    margin = round(90.0 * scale)
    frame = db.Box(die[0] - margin, legend_bottom, die[2] + margin, die[3] + margin)
    height = round(args.width * frame.height() / frame.width())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(args.out), args.width, height, 0, 0, 0, frame.to_dtype(layout.dbu), False)

    # COLOUR TABLE
    placed = Counter(units.values())
    by_name = Counter(named.values())
    print(f"unit picture of {args.def_file}: {args.out} ({args.width} x {height} pixels)")
    print(f"{'colour':<9} {'unit':<26} {'cells':>7} {'by name':>8}")
    for key, label, colour, _ in UNITS:
        print(f"{colour:<9} {label:<26} {placed[key]:>7} {by_name[key]:>8}")
    print(f"{MACRO_COLOUR:<9} {'SRAM macros':<26} {len(macros):>7}")
    print(f"{len(groups)} spare groups, each marked by a square {SPARE_MARK:.0f} um wider than its cells")
    print(f"{sum(placed.values())} cells without fill: {len(named)} placed by hierarchy name, "
          f"{sum(placed.values()) - len(named)} by the units that their nets reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())

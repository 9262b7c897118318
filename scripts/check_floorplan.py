#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan rules."""

import argparse
import re
import sys
from pathlib import Path

BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
STEERING_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
WEST_PORTS = re.compile(r"s_axis_\w+|clk_in$")
EAST_PORTS = re.compile(r"m_axis_\w+")
CORE_CLOCK = "clk_core"
INPUT_CLOCK = "clk_in"
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOLERANCE = 0.01  # um
SPARE = re.compile(r"spare_g\d{3}_")


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, cells, sites):
    text = path.read_text()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        if not size or not kind:
            raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                       "class": kind.group(1).strip(), "pins": pins}


# DEF
def statements(section):
    """Statements of a DEF section, each starting with '-' and ending with ';'."""
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, sites):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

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
    design["rows"] = boxes

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if not match:
            unplaced = re.match(r"- (\S+) (\S+)", item)
            raise Unreadable(f"{path}: component {unplaced.group(1) if unplaced else item[:40]} is not placed")
        name, master, status, x, y, orient = match.groups()
        components[name] = {"master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = re.match(r"- (\S+)", item).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        if not place and not special:
            raise Unreadable(f"{path}: pin {name} is not placed")
        pins[name] = {"direction": direction.group(1) if direction else "INPUT", "layers": layers, "special": special,
                      "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None}
    design["pins"] = pins

    design["blockages"] = [tuple(int(value) / scale for value in match)
                           for match in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                   section(text, "BLOCKAGES"))]

    nets = {}
    for item in statements(section(text, "NETS")):
        name = re.match(r"- (\S+)", item).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    design["nets"] = nets

    routing = section(text, "NETS") + section(text, "SPECIALNETS") + section(text, "PINS")
    design["routing_layers"] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", routing))
    via_layers = {}
    for item in statements(section(text, "VIAS")):
        via_layers[re.match(r"- (\S+)", item).group(1)] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", item))
    for via, layers in via_layers.items():
        if re.search(rf"\s{re.escape(via)}\s", routing):
            design["routing_layers"] |= layers
    return design


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, group, passed, text):
        print(f"{'CHECK' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.failures += 1


def box_of(component, cells):
    cell = cells[component["master"]]
    turned = component["orient"] in ("E", "W", "FE", "FW")
    width, height = (cell["height"], cell["width"]) if turned else (cell["width"], cell["height"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component):
    """Side of a macro that carries its pins; they are on the bottom edge in N."""
    return {"N": "bottom", "FS": "top"}.get(component["orient"], "other")


def check_outline(design, cells, settings, report, tolerance):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings["DIE_ASPECT_RATIO"])
    report.check("outline", abs(width / height - ratio) <= tolerance * ratio,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.4f} against {ratio}")
    frozen_die = [float(value) for value in settings["DIE_AREA"].split()]
    report.check("outline", all(abs(a - b) <= TOLERANCE for a, b in zip(die, frozen_die)),
                 f"die {' '.join(f'{value:.2f}' for value in die)} against the frozen {settings['DIE_AREA']}")

    core = [min(box[0] for box in design["rows"]), min(box[1] for box in design["rows"]),
            max(box[2] for box in design["rows"]), max(box[3] for box in design["rows"])]
    frozen_core = [float(value) for value in settings["CORE_AREA"].split()]
    report.check("outline", all(abs(a - b) <= TOLERANCE for a, b in zip(core, frozen_core)),
                 f"core rows {' '.join(f'{value:.2f}' for value in core)} against the frozen {settings['CORE_AREA']}")
    area = spare_area = 0.0
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if cell["class"] in ("CORE SPACER", "CORE WELLTAP") or re.search(r"_(fill|decap)_", component["master"]):
            continue
        if SPARE.match(name):
            spare_area += cell["width"] * cell["height"]
        else:
            area += cell["width"] * cell["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    # The ties split one per pin at the floorplan are joined again at global
    # placement, which takes up to 1.3 % of the core off the start. Spare cells
    # are left out of the figure and given apart.
    target = float(settings["FLOORPLAN_UTILIZATION"])
    report.check("utilization", target - 2.0 <= utilization <= target + 8.0,
                 f"{utilization:.1f} % of the core, cells plus macros without the spares "
                 f"({100.0 * (area + spare_area) / core_area:.1f} % with them), "
                 f"against a start of {target} % and at most {target + 8.0} %")
    return core


def check_macros(design, cells, core, report):
    components = design["components"]
    banks = {}
    steering = []
    for name, component in components.items():
        if component["master"] == BANK_MASTER:
            match = re.search(r"u_bank(\d)\W+u_rank(\d)\W", name)
            if not match:
                report.check("macros", False, f"{name} is named for no bank and rank")
                continue
            banks[(int(match.group(1)), int(match.group(2)))] = name
        elif component["master"] == STEERING_MASTER:
            steering.append(name)
        elif cells[component["master"]]["class"].startswith("BLOCK"):
            report.check("macros", False, f"{name} is a {component['master']}, which the plan does not hold")
    report.check("macros", len(banks) == 8 and len(steering) == 1,
                 f"{len(banks)} state macros and {len(steering)} steering macro")

    boxes = {name: box_of(components[name], cells) for name in list(banks.values()) + steering}
    for name, box in boxes.items():
        component = components[name]
        report.check("macros", component["orient"] in ("N", "FS"), f"{name} in orientation {component['orient']}")
        report.check("macros", component["status"] == "FIXED", f"{name} is {component['status']}")
        inside = (box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE
                  and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE)
        report.check("macros", inside, f"{name} inside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            if overlap:
                report.check("macros", False, f"{first} overlaps {second}")

    # Banks 0 and 2 at the west edge, 1 and 3 at the east; 0 and 1 on top with rank 0 uppermost,
    # 2 and 3 at the bottom with rank 1 uppermost. The upper macro of a bank is N and the lower FS,
    # so their pin edges face across the channel.
    for bank in range(4):
        if (bank, 0) not in banks or (bank, 1) not in banks:
            continue
        upper_rank, lower_rank = (0, 1) if bank < 2 else (1, 0)
        upper, lower = boxes[banks[(bank, upper_rank)]], boxes[banks[(bank, lower_rank)]]
        west = bank % 2 == 0
        for rank in (0, 1):
            box = boxes[banks[(bank, rank)]]
            flush = abs(box[0] - core[0]) <= TOLERANCE if west else abs(box[2] - core[2]) <= TOLERANCE
            report.check("macros", flush, f"{banks[(bank, rank)]} flush with the core's {'west' if west else 'east'} edge")
        channel = upper[1] - lower[3]
        report.check("macros", 40.0 <= channel <= 120.0 and abs(upper[0] - lower[0]) <= TOLERANCE,
                     f"bank {bank} ranks face each other across a channel of {channel:.2f} um")
        report.check("macros", pin_edge(components[banks[(bank, upper_rank)]]) == "bottom"
                     and pin_edge(components[banks[(bank, lower_rank)]]) == "top",
                     f"bank {bank} pins point into its channel")
        top_band = upper[1] > (core[1] + core[3]) / 2
        report.check("macros", top_band == (bank < 2), f"bank {bank} in the {'top' if top_band else 'bottom'} band")

    band = middle_band(boxes, banks, core)
    for name in steering:
        box = boxes[name]
        inside = band[0] - TOLERANCE <= box[1] and box[3] <= band[1] + TOLERANCE
        facing = "top" if (box[1] + box[3]) / 2 < (band[0] + band[1]) / 2 else "bottom"
        report.check("macros", inside and pin_edge(components[name]) == facing,
                     f"{name} in the middle band ({band[0]:.2f} to {band[1]:.2f} um) with pins toward its centre")
    return boxes


def middle_band(boxes, banks, core):
    middle = (core[1] + core[3]) / 2
    below = [boxes[name][3] for name in banks.values() if boxes[name][1] < middle]
    above = [boxes[name][1] for name in banks.values() if boxes[name][1] >= middle]
    return (max(below, default=core[1]), min(above, default=core[3]))


def check_keepouts(design, cells, boxes, report, pin_keepout, legalized):
    blockages = design["blockages"]
    for name, box in boxes.items():
        edge = pin_edge(design["components"][name])
        strip = (box[0], box[1] - pin_keepout, box[2], box[1]) if edge == "bottom" else (box[0], box[3], box[2], box[3] + pin_keepout)
        covered = any(b[0] <= strip[0] + TOLERANCE and b[1] <= strip[1] + TOLERANCE
                      and b[2] >= strip[2] - TOLERANCE and b[3] >= strip[3] - TOLERANCE for b in blockages)
        report.check("keepouts", covered, f"{name} has at least {pin_keepout} um kept free along its pin edge")

    inside = []
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if cell["class"].startswith("BLOCK"):
            continue
        x = component["x"] + cell["width"] / 2
        y = component["y"] + cell["height"] / 2
        if any(b[0] < x < b[2] and b[1] < y < b[3] for b in blockages):
            inside.append(name)
    if legalized:
        report.check("keepouts", not inside,
                     f"{len(inside)} cells placed in keep-outs" + (f", such as {inside[0]}" if inside else ""))
    else:
        print(f"NOTE keepouts: {len(inside)} cells of the global placement have their centre in a keep-out; "
              "cells are judged once they are legalized")


def check_pins(design, boxes, core, report):
    die = design["die"]
    west = [box for box in boxes.values() if box[0] < (die[0] + die[2]) / 2]
    east = [box for box in boxes.values() if box[0] >= (die[0] + die[2]) / 2]
    middle = (die[1] + die[3]) / 2

    def band(side):
        return (max((box[3] for box in side if box[1] < middle), default=core[1]),
                min((box[1] for box in side if box[1] >= middle), default=core[3]))

    spine = (max((box[2] for box in west), default=core[0]), min((box[0] for box in east), default=core[2]))
    edges = {"west": band(west), "east": band(east), "south": spine}
    misses = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if WEST_PORTS.match(name):
            side = "west"
            on_edge = abs(pin["x"] - die[0]) <= 1.0
            position = pin["y"]
        elif EAST_PORTS.match(name):
            side = "east"
            on_edge = abs(pin["x"] - die[2]) <= 1.0
            position = pin["y"]
        else:
            side = "south"
            on_edge = abs(pin["y"] - die[1]) <= 1.0
            position = pin["x"]
        low, high = edges[side]
        if not on_edge or not low <= position <= high:
            misses.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f})")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            misses.append(f"{name} on {pin['layers']}")
    report.check("pins", not misses, f"{len(design['pins'])} pins on their edges, within the middle band or the spine"
                 + (f"; off: {', '.join(misses[:5])}" if misses else ""))


def check_layers(design, settings, report):
    report.check("layers", settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"top signal layer in the settings is {settings.get('MAX_ROUTING_LAYER')}")
    used = sorted(design["routing_layers"])
    report.check("layers", "TopMetal2" not in design["routing_layers"], f"layers in use: {', '.join(used) or 'none'}")
    supply_layers = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    report.check("layers", supply_layers == {"TopMetal1"}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")


# SCAN
def check_scan(design, cells, settings, report, longest):
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return cells[components[owner]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def is_buffer(owner):
        return owner != "PIN" and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", components[owner]["master"])

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def input_of(owner):
        master = cells[components[owner]["master"]]
        for pin, (pin_direction, use) in master["pins"].items():
            if pin_direction == "INPUT" and use == "SIGNAL":
                return pins_of.get((owner, pin))
        return None

    def clock_of(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(100):
            if net is None:
                break
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN" and design["pins"][pin]["direction"] == "INPUT":
                    return pin
            source = driver(net)
            if source is None:
                break
            owner, pin = source
            if pin == "GCLK":
                net = pins_of.get((owner, "CLK"))
            elif is_buffer(owner):
                net = input_of(owner)
            else:
                break
        return None

    def scan_sinks(net):
        """SCD pins and scan_out ports reached from a net through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and design["pins"][pin]["direction"] == "OUTPUT":
                    found.append(("PIN", pin))
                elif owner != "PIN" and pin == "SCD":
                    found.append((owner, pin))
                elif is_buffer(owner) and direction(owner, pin) == "INPUT":
                    output = [p for p, (d, _) in cells[components[owner]["master"]]["pins"].items() if d == "OUTPUT"]
                    queue.append(pins_of.get((owner, output[0])) if output else None)
        return found

    flops = {name for name, component in components.items() if "SCD" in cells[component["master"]]["pins"]}
    chains = int(settings["SCAN_CHAINS"])
    member = {}
    for chain in range(chains):
        start = pins_of.get(("PIN", f"scan_in[{chain}]"))
        sinks = scan_sinks(start) if start else []
        flops_in_chain = []
        while len(sinks) == 1 and sinks[0][0] != "PIN":
            flop = sinks[0][0]
            if flop in member or flop in flops_in_chain:
                break
            flops_in_chain.append(flop)
            sinks = [sink for sink in scan_sinks(pins_of.get((flop, "Q"))) if sink[1] == "SCD" or sink[1].startswith("scan_out")]
        ends = sinks == [("PIN", f"scan_out[{chain}]")]
        report.check("scan", ends and flops_in_chain,
                     f"chain {chain} runs from scan_in[{chain}] through {len(flops_in_chain)} flops to "
                     + (f"scan_out[{chain}]" if ends else f"{sinks[:2] or 'nothing'}"))
        clocks = {clock_of(flop) for flop in flops_in_chain}
        wanted = INPUT_CLOCK if chain == chains - 1 else CORE_CLOCK
        report.check("scan", clocks == {wanted}, f"chain {chain} holds flops of {', '.join(sorted(map(str, clocks)))}")
        report.check("scan", len(flops_in_chain) <= longest, f"chain {chain} is {len(flops_in_chain)} flops long, at most {longest}")
        if flops_in_chain and re.search(r"stage1|sync\w*\[0\]", flops_in_chain[-1]):
            report.check("scan", False, f"chain {chain} ends on the synchroniser stage {flops_in_chain[-1]}")
        for flop in flops_in_chain:
            member[flop] = chain
    left = sorted(flops - set(member))
    report.check("scan", not left, f"{len(member)} of {len(flops)} scan flops on a chain"
                 + (f"; not on one: {', '.join(left[:3])}" if left else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--ratio-tolerance", type=float, default=0.005)
    parser.add_argument("--pin-keepout", type=float, default=4.0)
    parser.add_argument("--longest-chain", type=int, default=1000)
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so they are not held to the keep-outs")
    arguments = parser.parse_args()

    try:
        cells, sites = {}, {}
        for lef in sorted((arguments.platform / "lef").glob("*.lef")):
            read_lef(lef, cells, sites)
        design = read_def(arguments.def_file, sites)
        settings = read_settings(arguments.config)
        for key in ("DIE_AREA", "CORE_AREA", "DIE_ASPECT_RATIO", "FLOORPLAN_UTILIZATION", "SCAN_CHAINS"):
            if key not in settings:
                raise Unreadable(f"{arguments.config}: no {key}")
        unknown = {component["master"] for component in design["components"].values()} - set(cells)
        if unknown:
            raise Unreadable(f"{arguments.def_file}: masters without a LEF: {', '.join(sorted(unknown))}")
    except (OSError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2

    report = Report()
    core = check_outline(design, cells, settings, report, arguments.ratio_tolerance)
    boxes = check_macros(design, cells, core, report)
    check_keepouts(design, cells, boxes, report, arguments.pin_keepout, not arguments.global_placement)
    check_pins(design, boxes, core, report)
    check_layers(design, settings, report)
    check_scan(design, cells, settings, report, arguments.longest_chain)
    print(f"{'FAIL' if report.failures else 'CHECK'} floorplan: {report.failures} misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

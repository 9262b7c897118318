#!/usr/bin/env python3
"""Spare-cell groups of a placed or routed DEF: composition, connections and reach."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# GROUPS
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{3})_(inv|nand2|nor2|aoi21|oai21|xor2|mux2|flop|tielo|tiehi)_(\d+)$")
KINDS = ("inv", "nand2", "nor2", "aoi21", "oai21", "xor2", "mux2", "flop", "tielo", "tiehi")
COUNTS = {"inv": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "xor2": 1, "mux2": 1, "flop": 2, "tielo": 4, "tiehi": 1}

# The kit has no o21ai_2 or xor2_2, so a drive-2 group keeps their drive-1 masters
MASTERS = {
    1: {"inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "aoi21": "sg13g2_a21oi_1",
        "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1", "flop": "sg13g2_sdfrbpq_1",
        "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"},
    2: {"inv": "sg13g2_inv_2", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2", "aoi21": "sg13g2_a21oi_2",
        "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_2", "flop": "sg13g2_sdfrbpq_2",
        "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"},
}
TIE_PINS = {"tielo": "L_LO", "tiehi": "L_HI"}

# REACH
REACH = 150.0        # um, Manhattan, register centre to group centre
MAJORITY_REGISTERS = 3  # a group nearest to fewer may take either clock
DENSE_REACH = 100.0  # um, dense unit register to the nearest drive-2 group

# Registers of the units where a metal change is most likely. The FIFO counts
# only on its read side, and the output stream without its data words.
OUTPUT_DATA = re.compile(r"u_output\.(m_axis_tdata\[|entry\[([0-9]|[1-5][0-9]|6[0-3])\])")
DENSE_UNITS = [
    ("packet parser", lambda name, clock: name.startswith("u_parser.")),
    ("configuration registers", lambda name, clock: name.startswith("u_config.")),
    ("FIFO read side", lambda name, clock: name.startswith("u_fifo.") and clock == "clk_core"),
    ("output control", lambda name, clock: name.startswith("u_output.") and not OUTPUT_DATA.match(name)),
]

CLOCK_PORTS = ("clk_core", "clk_in")
SCAN_ENABLE_PORT = "scan_en"
NOT_FINAL = re.compile(r"sg13g2_(fill|decap)_\d+$|\w*tap\w*$", re.I)
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                  "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE", "FOREIGN"}
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, masters):
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        if not size or not kind:
            raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "class": kind.group(1).strip(), "pins": pins}


# DEF
def read_def(path):
    """Components with their place, and the connections of every net. Only the
    COMPONENTS and NETS sections are read, and every line in them must parse."""
    scale = None
    components, nets = {}, {}
    declared = {}
    section = None
    pending = ""
    net = None
    connecting = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                match = re.match(r"(COMPONENTS|NETS|\w+) (\d+) ;$", stripped)
                if match and not stripped.startswith(("VERSION", "UNITS")):
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                if pending or connecting:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                if not stripped or stripped.startswith("#"):
                    continue
                pending = f"{pending} {stripped}".strip()
                if not pending.endswith(";"):
                    continue
                statement, pending = pending, ""
                match = re.fullmatch(r"- (\S+) (\S+)((?:\s*\+ [^+;]+)*)\s*;", statement)
                if not match:
                    raise Unreadable(f"{path}:{number}: cannot parse '{statement[:100]}'")
                name, master, attributes = match.groups()
                place = None
                for key, value in re.findall(r"\+ (\w+)([^+]*)", attributes):
                    if key not in COMPONENT_KEYS:
                        raise Unreadable(f"{path}:{number}: cannot parse '{statement[:100]}'")
                    if key in ("PLACED", "FIXED", "COVER"):
                        coordinates = re.fullmatch(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*", value)
                        if not coordinates:
                            raise Unreadable(f"{path}:{number}: cannot parse '{statement[:100]}'")
                        place = (key, int(coordinates.group(1)), int(coordinates.group(2)), coordinates.group(3))
                components[name.replace("\\", "")] = (master, place)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if connecting or net is not None:
                        raise Unreadable(f"{path}:{number}: net begins before the one above ends")
                    name, _, rest = stripped[2:].partition(" ")
                    net = name.replace("\\", "")
                    nets[net] = []
                    connecting = True
                elif stripped.startswith("("):
                    if not connecting:
                        raise Unreadable(f"{path}:{number}: cannot parse '{stripped[:100]}'")
                    rest = stripped
                elif stripped.startswith(("+", "NEW")) and net is not None:
                    connecting = False
                    rest = ""
                elif not stripped or stripped.startswith("#"):
                    continue
                else:
                    raise Unreadable(f"{path}:{number}: cannot parse '{stripped[:100]}'")
                if connecting:
                    head = re.split(r"(?:^|\s)\+\s|;", rest, maxsplit=1)[0]
                    if not CONNECTIONS.fullmatch(head):
                        raise Unreadable(f"{path}:{number}: cannot parse '{stripped[:100]}'")
                    for owner, pin in CONNECTION.findall(head):
                        nets[net].append((owner.replace("\\", ""), pin.replace("\\", "")))
                    if re.search(r"\s\+\s|^\+|;$", rest):
                        connecting = False
                if stripped.endswith(";"):
                    net = None
                    connecting = False
            else:
                continue
    if scale is None:
        raise Unreadable(f"{path}: no UNITS")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if found != declared[name]:
            raise Unreadable(f"{path}: {found} {name.lower()} read, {declared[name]} declared")
    return scale, components, nets


# NETLIST
class Design:
    def __init__(self, scale, components, nets, masters):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.centres = {}
        for name, (master, place) in components.items():
            if place is None:
                continue
            cell = masters[master]
            width, height = cell["width"], cell["height"]
            if place[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centres[name] = (place[1] / scale + width / 2, place[2] / scale + height / 2)
        self._roots = {}

    def pins(self, name):
        return self.masters[self.components[name][0]]["pins"]

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        return self.pins(owner).get(pin, ("INPUT", "SIGNAL"))[0]

    def signal_pins(self, name, direction):
        return [pin for pin, (pin_direction, use) in self.pins(name).items()
                if pin_direction == direction and use in ("SIGNAL", "CLOCK")]

    def driver(self, net):
        for owner, pin in self.nets.get(net, ()):
            if owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def ports(self, net):
        return [pin for owner, pin in self.nets.get(net, ()) if owner == "PIN"]

    def passes(self, name):
        """A buffer, inverter or delay cell: one signal input, one output."""
        master = self.components[name][0]
        if master.startswith("sg13g2_tie"):
            return False
        return len(self.signal_pins(name, "INPUT")) == 1 and len(self.signal_pins(name, "OUTPUT")) == 1

    def root(self, net, through_gates):
        """First source behind buffers (and clock gates, if asked): a port name,
        'instance/pin', or None for a net with no driver."""
        key = (net, through_gates)
        if key in self._roots:
            return self._roots[key]
        seen = []
        found = None
        while net is not None and len(seen) < 200:
            if (net, through_gates) in self._roots:
                found = self._roots[(net, through_gates)]
                break
            seen.append(net)
            ports = self.ports(net)
            source = self.driver(net)
            if source is None:
                found = ports[0] if ports else None
                break
            owner, pin = source
            if through_gates and pin == "GCLK":
                net = self.net_of.get((owner, "CLK"))
            elif self.passes(owner):
                net = self.net_of.get((owner, self.signal_pins(owner, "INPUT")[0]))
            else:
                found = f"{owner}/{pin}"
                break
        for visited in seen:
            self._roots[(visited, through_gates)] = found
        return found

    def clock_of(self, flop):
        source = self.root(self.net_of.get((flop, "CLK")), True)
        return source if source in CLOCK_PORTS else None

    def reset_of(self, flop):
        return self.root(self.net_of.get((flop, "RESET_B")), False)

    def is_tie_root(self, source):
        return source is not None and "/" in source and self.components[source.split("/")[0]][0].startswith("sg13g2_tie")

    def loads(self, net):
        """Pins reached from a net through buffers, other than buffer inputs."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, ()):
                if owner == "PIN":
                    found.append((owner, pin))
                elif self.direction(owner, pin) == "OUTPUT":
                    continue
                elif self.passes(owner):
                    queue.append(self.net_of.get((owner, self.signal_pins(owner, "OUTPUT")[0])))
                else:
                    found.append((owner, pin))
        return found

    def chains(self):
        """Scan chains from scan_in[k] to scan_out[k], as lists of flops."""
        starts = sorted((int(match.group(1)), net) for net, connections in self.nets.items()
                        for owner, pin in connections
                        if owner == "PIN" for match in [re.fullmatch(r"scan_in\[(\d+)\]", pin)] if match)
        chains = {}
        for index, net in starts:
            members, seen = [], set()
            sinks = [sink for sink in self.loads(net) if sink[1] == "SCD"]
            while len(sinks) == 1 and sinks[0][0] != "PIN" and sinks[0][0] not in seen:
                flop = sinks[0][0]
                seen.add(flop)
                members.append(flop)
                sinks = [sink for sink in self.loads(self.net_of.get((flop, "Q")))
                         if sink[1] == "SCD" or (sink[0] == "PIN" and sink[1].startswith("scan_out"))]
            ends = sinks == [("PIN", f"scan_out[{index}]")]
            chains[index] = (members, ends)
        return chains


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL spares: {text}")
        self.failures += 1

    def check(self, passed, text):
        if passed:
            print(f"CHECK spares: {text}")
        else:
            self.fail(text)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(point, centres):
    return min(((manhattan(point, centre), number) for number, centre in centres.items()), default=(None, None))


def check_used(name, design, problems):
    """A spare gate that a metal change has taken: its outputs drive loads, and its
    inputs have drivers, not all of them ties."""
    for pin in design.signal_pins(name, "OUTPUT"):
        net = design.net_of.get((name, pin))
        loads = [connection for connection in design.nets.get(net, ()) if connection[0] != name] if net else []
        if not loads:
            problems.append(f"{name}/{pin} drives no load, though {name} is named as used")
    tied = tied_inputs(name, design)
    logic = []
    for pin in design.signal_pins(name, "INPUT"):
        net = design.net_of.get((name, pin))
        if design.driver(net) is None and not design.ports(net):
            problems.append(f"{name}/{pin} is on {net or 'no net'}, which nothing drives")
        elif pin not in tied:
            logic.append(pin)
    if tied and not logic:
        problems.append(f"{name} is named as used, but every input is still on a tie ({', '.join(tied)})")


def tied_inputs(name, design):
    tied = []
    for pin in design.signal_pins(name, "INPUT"):
        source = design.driver(design.net_of.get((name, pin)))
        if source and design.components[source[0]][0].startswith("sg13g2_tie"):
            tied.append(pin)
    return tied


def read_used(path):
    """Spare names from the first word of each line, as in the record of a metal change.
    Lines that begin otherwise, such as its heading, are passed over."""
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or not words[0].startswith(SPARE_PREFIX):
            continue
        if not SPARE_NAME.match(words[0]):
            raise Unreadable(f"{path}:{number}: {words[0]} is not named spare_gNNN_KIND_K")
        names.add(words[0])
    if not names:
        raise Unreadable(f"{path} names no spare")
    return names


def check_group(number, members, design, domain_resets, chain_of, problems, used=frozenset()):
    """Composition, placement and connections of one group. Returns its drive and flop clock."""
    label = f"group {number:03d}"
    found = {(kind, index): design.components[name][0] for name, (kind, index) in members.items()}
    drive = 2 if found.get(("inv", 0)) == MASTERS[2]["inv"] else 1
    wanted = {(kind, index): MASTERS[drive][kind] for kind in KINDS for index in range(COUNTS[kind])}
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    wrong = sorted(key for key in set(wanted) & set(found) if wanted[key] != found[key])
    faults = ([f"no {kind}_{index}" for kind, index in missing] + [f"extra {kind}_{index}" for kind, index in extra]
              + [f"{kind}_{index} is a {found[(kind, index)]}, not {wanted[(kind, index)]}" for kind, index in wrong])
    if faults:
        problems.append(f"{label} (drive {drive}) is not a full group: {', '.join(faults)}")

    loose = sorted(name for name in members if design.components[name][1] is None
                   or design.components[name][1][0] != "FIXED")
    if loose:
        problems.append(f"{label}: {len(loose)} cells not FIXED, such as {loose[0]}")

    # Ties drive only their own group, and gate inputs hang only on them
    ties = {}
    for name, (kind, index) in members.items():
        if kind in TIE_PINS:
            net = design.net_of.get((name, TIE_PINS[kind]))
            if net is None:
                continue
            ties[net] = name
            expected = f"spare_g{number:03d}_tie_{index}" if kind == "tielo" else f"spare_g{number:03d}_tiehi"
            if net != expected:
                problems.append(f"{name} drives {net}, not {expected}")
            strangers = [f"{owner}/{pin}" for owner, pin in design.nets[net]
                         if owner != name and (owner == "PIN" or owner not in members)]
            if strangers:
                problems.append(f"{name} ties pins outside its group: {', '.join(strangers[:4])}")

    flops = []
    for name, (kind, index) in sorted(members.items()):
        if kind in TIE_PINS:
            continue
        if kind == "flop":
            flops.append(name)
            continue
        if name in used:
            check_used(name, design, problems)
            continue
        for pin in design.signal_pins(name, "INPUT"):
            net = design.net_of.get((name, pin))
            if net not in ties:
                source = design.driver(net) if net else None
                problems.append(f"{name}/{pin} is on {net or 'no net'}"
                                + (f", driven by {source[0]}" if source else "") + f", not a tie of {label}")
        for pin in design.signal_pins(name, "OUTPUT"):
            net = design.net_of.get((name, pin))
            others = [f"{owner}/{other}" for owner, other in design.nets.get(net, ()) if owner != name] if net else []
            if others:
                problems.append(f"{name}/{pin} is connected to {', '.join(others[:4])}; spare outputs stay open")

    # Flop D on a tie-low of the group, the other pins on the domain's trees and chain
    clocks = set()
    for name in flops:
        net = design.net_of.get((name, "D"))
        tie = ties.get(net)
        if tie is None or members[tie][0] != "tielo":
            problems.append(f"{name}/D is on {net or 'no net'}, not a tielo of {label}")
        clock = design.clock_of(name)
        clocks.add(clock)
        if clock is None:
            problems.append(f"{name}/CLK reaches neither {' nor '.join(CLOCK_PORTS)} through the clock tree")
            continue
        reset = design.reset_of(name)
        if reset != domain_resets.get(clock):
            problems.append(f"{name}/RESET_B comes from {reset}, not from {domain_resets.get(clock)}, "
                            f"the reset of the {clock} registers")
        enable = design.root(design.net_of.get((name, "SCE")), False)
        if enable != SCAN_ENABLE_PORT:
            problems.append(f"{name}/SCE comes from {enable}, not from {SCAN_ENABLE_PORT}")
        chain = chain_of.get(name)
        if chain is None:
            problems.append(f"{name} is on no scan chain from scan_in to scan_out")
        elif chain[1] != clock:
            problems.append(f"{name} ({clock}) is on scan chain {chain[0]}, whose registers are on {chain[1]}")
        outside = [f"{owner}/{pin}" for owner, pin in design.loads(design.net_of.get((name, "Q")))
                   if pin != "SCD" and not (owner == "PIN" and pin.startswith("scan_out"))]
        if outside:
            problems.append(f"{name}/Q drives {', '.join(outside[:4])} besides the chain")
    if len(clocks) > 1:
        problems.append(f"{label}: its flops are on different clocks ({', '.join(sorted(map(str, clocks)))})")
    clock = clocks.pop() if len(clocks) == 1 else None
    return drive, clock


def print_used(groups, used, unused_gates, reachable, design, spare_count):
    touched = sorted(number for number, members in groups.items() if used & set(members))
    print()
    print("spare gates in use")
    print(f"{'spare':<22} {'master':<16} inputs left on a tie")
    for name in sorted(used):
        print(f"{name:<22} {design.components[name][0]:<16} {', '.join(tied_inputs(name, design)) or '-'}")
    print()
    for number in touched:
        members = groups[number]
        gates = [name for name, (kind, _) in members.items() if kind != "flop" and kind not in TIE_PINS]
        flops = sum(1 for kind, _ in members.values() if kind == "flop")
        left = ", ".join(name.split("_", 2)[2] for name in unused_gates[number]) or "none"
        print(f"group {number:03d}: {len(gates) - len(unused_gates[number])} of {len(gates)} gates used, "
              f"{flops} flops unused, unused gates {left}")
    print(f"after the change: {len(used)} spare gates used in {len(touched)} groups, "
          f"{spare_count - len(used)} of {spare_count} spare cells unused, "
          f"{sum(len(names) for names in unused_gates.values())} of them gates; "
          f"{len(reachable)} of {len(groups)} groups keep an unused gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--reach", type=float, default=REACH, help="um, register to the nearest group")
    parser.add_argument("--dense-reach", type=float, default=DENSE_REACH,
                        help="um, register of a dense unit to the nearest drive-2 group")
    parser.add_argument("--used", type=Path,
                        help="spare gates taken by a metal change, as the first word of each line")
    args = parser.parse_args()

    masters = {}
    used = set()
    try:
        for lef in args.lef:
            read_lef(lef, masters)
        if args.used:
            used = read_used(args.used)
        scale, components, nets = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL spares: {error}")
        return 1
    unknown = sorted({master for master, _ in components.values()} - set(masters))
    if unknown:
        first = next(name for name, (master, _) in components.items() if master == unknown[0])
        print(f"FAIL spares: {first} is a {unknown[0]}, which no LEF defines"
              + (f" ({len(unknown)} masters without a LEF)" if len(unknown) > 1 else ""))
        return 1
    strays = sorted({owner for connections in nets.values() for owner, _ in connections
                     if owner != "PIN" and owner not in components})
    if strays:
        print(f"FAIL spares: nets connect to {len(strays)} instances that are no component, such as {strays[0]}")
        return 1
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        print(f"FAIL spares: {len(unplaced)} components are not placed, such as {unplaced[0]}")
        return 1

    design = Design(scale, components, nets, masters)
    report = Report()

    # SPARES AND REGISTERS
    # A register is every flip-flop that is not a spare: a standard cell with
    # D and CLK pins. Clock gates and the SRAM macros are not registers.
    groups = defaultdict(dict)
    for name in components:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            report.fail(f"{name} begins with {SPARE_PREFIX} but is not named spare_gNNN_KIND_K")
            continue
        groups[int(match.group(1))][name] = (match.group(2), int(match.group(3)))
    if not groups:
        print(f"FAIL spares: {args.def_file} holds no spare groups (no component named spare_gNNN_KIND_K)")
        return 1

    # A used spare must be a gate of the layout
    kind_of = {name: kind for members in groups.values() for name, (kind, _) in members.items()}
    for name in sorted(used):
        if name not in kind_of:
            report.fail(f"{name} is named as used but is no spare of {args.def_file}")
        elif kind_of[name] == "flop" or kind_of[name] in TIE_PINS:
            report.fail(f"{name} is named as used but is a {kind_of[name]}, not a gate")
    used &= {name for name, kind in kind_of.items() if kind != "flop" and kind not in TIE_PINS}

    registers = [name for name, (master, _) in components.items()
                 if not name.startswith(SPARE_PREFIX) and masters[master]["class"].startswith("CORE")
                 and {"D", "CLK"} <= set(masters[master]["pins"])]
    if not registers:
        print(f"FAIL spares: {args.def_file} holds no registers")
        return 1
    clock_of = {name: design.clock_of(name) for name in registers}
    unclocked = [name for name, clock in clock_of.items() if clock is None]
    if unclocked:
        report.fail(f"{len(unclocked)} registers reach no clock port, such as {unclocked[0]}")

    # Each domain's reset is the commonest source behind the registers' reset
    # pins, leaving out ties (registers without reset have RESET_B tied high).
    resets = defaultdict(Counter)
    for name, clock in clock_of.items():
        source = design.reset_of(name)
        if clock and source and not design.is_tie_root(source):
            resets[clock][source] += 1
    domain_resets = {clock: counter.most_common(1)[0][0] for clock, counter in resets.items()}

    chain_of = {}
    for index, (members, ends) in design.chains().items():
        if not ends:
            continue
        domains = Counter(clock_of.get(flop) for flop in members if flop in clock_of)
        domain = domains.most_common(1)[0][0] if domains else None
        for flop in members:
            chain_of[flop] = (index, domain)

    # GROUPS
    centres, drives, clocks = {}, {}, {}
    problems = []
    for number in sorted(groups):
        members = groups[number]
        points = [design.centres[name] for name in members]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        drives[number], clocks[number] = check_group(number, members, design, domain_resets, chain_of, problems, used)

    # REACH
    # A group whose gates are all used no longer serves the registers around it
    unused_gates = {number: sorted(name for name, (kind, _) in members.items()
                                   if kind != "flop" and kind not in TIE_PINS and name not in used)
                    for number, members in groups.items()}
    reachable = {number: centre for number, centre in centres.items() if unused_gates[number]}
    if not reachable:
        print(f"FAIL spares: no spare group of {args.def_file} keeps an unused gate")
        return 1
    nearest_of = {name: nearest(design.centres[name], reachable) for name in registers}
    served = defaultdict(list)
    served_clocks = defaultdict(Counter)
    for name, (distance, number) in nearest_of.items():
        served[number].append(distance)
        served_clocks[number][clock_of[name]] += 1

    # A group's flops take the clock of most registers around it, so the input
    # side's groups are on clk_in. The flow assigns the clock after global
    # placement, and registers move after that, so a group nearest to only a
    # few registers may take either clock.
    for number in sorted(groups):
        count = sum(served_clocks[number].values())
        if count < MAJORITY_REGISTERS:
            continue
        for clock, members in served_clocks[number].items():
            if clock != clocks[number] and clocks[number] is not None and 2 * members > count:
                problems.append(f"group {number:03d}: its flops are on {clocks[number]}, but {members} of the "
                                f"{count} registers nearest to it are on {clock}")

    print()
    print(f"spare groups of {args.def_file}")
    print(f"{'group':>5} {'drive':>5} {'cells':>5} {'x um':>8} {'y um':>8}  {'flop clock':<10} {'nearest of':>10} {'farthest um':>11}")
    for number in sorted(groups):
        distances = served.get(number, [])
        print(f"{'%03d' % number:>5} {drives[number]:>5} {len(groups[number]):>5} {centres[number][0]:>8.1f} {centres[number][1]:>8.1f}  "
              f"{clocks[number] or '-':<10} {len(distances):>10} {f'{max(distances):.1f}' if distances else '-':>11}")
    print()

    for problem in problems:
        report.fail(problem)
    if not problems:
        gates = (f"{len(used)} used gates driving loads and fed by logic, the other gate inputs on their own ties "
                 "and outputs open" if used else "gate inputs on their own ties, outputs open")
        report.check(True, f"{len(groups)} groups complete and fixed, {gates}, "
                     "flops on their domain's clock, reset, scan enable and chain")

    farthest = max(registers, key=lambda name: nearest_of[name][0])
    distance, number = nearest_of[farthest]
    out_of_reach = sorted((name for name in registers if nearest_of[name][0] > args.reach),
                          key=lambda name: -nearest_of[name][0])
    report.check(not out_of_reach,
                 f"{len(registers) - len(out_of_reach)} of {len(registers)} registers within {args.reach:.0f} um "
                 f"of a group; the farthest, {farthest}, is {distance:.1f} um from group {number:03d}")
    for name in out_of_reach[:10]:
        print(f"    {name} is {nearest_of[name][0]:.1f} um from the nearest group ({nearest_of[name][1]:03d})")

    # DENSE UNITS
    strong = {number: centres[number] for number in reachable if drives[number] == 2}
    for label, member in DENSE_UNITS:
        names = [name for name in registers if member(name, clock_of[name])]
        if not names:
            report.fail(f"{label}: no registers")
            continue
        if not strong:
            report.fail(f"{label}: there is no drive-2 group")
            continue
        reach = {name: nearest(design.centres[name], strong) for name in names}
        worst = max(names, key=lambda name: reach[name][0])
        report.check(reach[worst][0] <= args.dense_reach,
                     f"{label}: {len(names)} register{'s' if len(names) > 1 else ''}, the farthest from a drive-2 group is {worst}, "
                     f"{reach[worst][0]:.1f} um from group {reach[worst][1]:03d} (at most {args.dense_reach:.0f} um)")

    # TOTALS
    spare_names = [name for members in groups.values() for name in members]
    area = sum(masters[components[name][0]]["width"] * masters[components[name][0]]["height"] for name in spare_names)
    final = sum(1 for master, _ in components.values()
                if not masters[master]["class"].startswith("BLOCK") and not NOT_FINAL.match(master))
    print()
    print(f"totals: {len(groups)} groups ({sum(1 for drive in drives.values() if drive == 2)} of drive 2), "
          f"{len(spare_names)} spare cells, {area:.0f} um2, {100.0 * len(spare_names) / final:.2f} % of "
          f"{final} final cells ({final - len(spare_names)} without the spares)")
    if args.used:
        print_used(groups, used, unused_gates, reachable, design, len(spare_names))
    print(f"{'FAIL' if report.failures else 'PASS'} spare_report: {report.failures} misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

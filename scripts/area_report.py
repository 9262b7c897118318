#!/usr/bin/env python3
"""Cells, flops and standard-cell area of each unit of a flat synthesized netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# UNITS
# Module instances by their path in the flat names, first match wins. The lanes
# and the reciprocal sit inside the engine and are counted apart from it.
UNITS = [
    (r"u_engine\.g_lane\[(\d+)\]\.u_lane\.", "lane {}"),
    (r"u_engine\.u_recip\.", "reciprocal"),
    (r"u_engine\.", "update engine"),
    (r"u_scan\.", "steering scan"),
    (r"u_steering\.", "steering store"),
    (r"u_output\.", "output stream"),
    (r"u_fifo\.", "input FIFO"),
    (r"u_parser\.", "packet parser"),
    (r"u_config\.", "configuration"),
    (r"u_bank(\d+)\.", "state bank {}"),
    (r"u_exponent\.", "exponent store"),
    (r"u_rst_\w+\.", "reset synchronisers"),
]
TOP_LEVEL = "top level"

# REGISTER GROUPS
# By the register's name inside the unit, indices dropped. A register that no
# pattern takes makes a group of its own name, so a new one shows up.
GROUPS = {
    "update engine": [
        ("operand store", r"g_store\."),
        ("operand word", r"hold_(word|tag|left)|word_tags|tag_valid"),
        ("post word", r"g_post_slot\."),
        ("lane plan", r"(lane|word|quadratic)_plan|chain_(planned|countdown)|plan_|quadratic_step|defer_"),
        ("scan sequence", r"scan_(active|vector|word|gate)"),
        ("lane operand registers", r"g_lane\.|scan_(view|term)_delay"),
        ("sample beats and intake", r"g_sample\.|spread_partial|since_start|(alloc|fill)_pointer"),
        ("contexts and state reads", r"g_context\.|ctx_|word_|older_pointer|exp_capture|land_|state_read_|exp_read_gate"
                                     r"|read_context_out"),
        ("k-hat", r"g_khat\."),
        ("chain front, shift and bias", r"chain_|magnitude_|alpha_|den_|shift_[kh]|bias"),
        ("k prime", r"g_kprime\."),
        ("diagonal in fixed point", r"g_diag_fixed\."),
        ("post, peak and step", r"post_|diag_peak|diag_offset|step|peak_first"),
        ("writes and final state", r"state_write_|exp_write_|write_context|final_|scan_buffer"),
    ],
    "steering scan": [
        ("steering elements and fetch", r"g_element_bank\.|fetch|steer_read_|land_|bank_(loaded|fetching|vector)"),
        ("column ops", r"y_|gate_|final_release|column_done|shift_y"),
        ("y-hat and normalisation", r"g_yhat\.|norm_"),
        ("quadratic ops and reciprocal", r"quadratic_|in_flight|reserved|terms_seen|form_|recip_|q_exponent|scan_recip_mantissa"),
        ("power format", r"product"),
        ("power FIFO", r"g_fifo_entry\.|fifo_|scan_done"),
    ],
}

KINDS = ("flops", "logic", "clock_gates", "buffers", "ties", "macros")


class Refused(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}            # name: direction
        self.functions = {}       # output pin: function
        self.clock_pins = set()
        self.async_pins = set()   # clear and preset of a flop
        self.has_ff = False
        self.clock_gate = False
        self.macro = False
        self.kind = None


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|\n|[^\s{}():;,"]+')


def liberty_tokens(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
        yield token, line


def parse_liberty(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    tokens = list(liberty_tokens(path))
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Refused(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "\n":
            position += 1

    def statement_list(closing):
        nonlocal position
        attributes, children = {}, []
        while True:
            skip_newlines()
            if position >= len(tokens):
                if closing:
                    fail("end of file inside a group")
                return attributes, children
            token = tokens[position][0]
            if token == "}":
                if not closing:
                    fail("unmatched }")
                position += 1
                return attributes, children
            name = token
            position += 1
            skip_newlines()
            follower = tokens[position][0] if position < len(tokens) else ""
            if follower == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    value.append(tokens[position][0])
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                if not value:
                    fail(f"attribute {name} has no value")
                attributes[name] = " ".join(part.strip('"') for part in value)
            elif follower == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] not in (",", "\n"):
                        arguments.append(tokens[position][0].strip('"'))
                    position += 1
                if position >= len(tokens):
                    fail(f"{name}( is never closed")
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    group_attributes, group_children = statement_list(True)
                    children.append((name, arguments, group_attributes, group_children))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                fail(f"cannot read '{name} {follower}'")

    attributes, children = statement_list(False)
    return children


def read_liberty(path, cells, macro):
    libraries = parse_liberty(path)
    if not libraries or libraries[0][0] != "library":
        raise Refused(f"{path}: no library group")
    found = 0
    for kind, arguments, attributes, children in libraries[0][3]:
        if kind != "cell":
            continue
        cell = Cell(arguments[0])
        if "area" not in attributes:
            raise Refused(f"{path}: cell {cell.name} has no area")
        cell.area = float(attributes["area"])
        cell.clock_gate = "clock_gating_integrated_cell" in attributes
        cell.macro = macro
        for child_kind, child_arguments, child_attributes, _ in children:
            if child_kind in ("pin", "bus"):
                direction = child_attributes.get("direction")
                if direction in ("input", "output", "inout"):
                    cell.pins[child_arguments[0]] = direction
                    if direction == "output" and "function" in child_attributes:
                        cell.functions[child_arguments[0]] = child_attributes["function"]
                    if child_attributes.get("clock") == "true" or child_attributes.get("clock_gate_clock_pin") == "true":
                        cell.clock_pins.add(child_arguments[0])
            elif child_kind == "ff":
                cell.has_ff = True
                for control in ("clear", "preset"):
                    if control in child_attributes:
                        cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", child_attributes[control]))
        cell.kind = classify(cell)
        cells[cell.name] = cell
        found += 1
    if not found:
        raise Refused(f"{path}: no cells")


def classify(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.macro:
        return "macros"
    if cell.has_ff:
        return "flops"
    if cell.clock_gate:
        return "clock_gates"
    if not inputs and all(cell.functions.get(pin, "").strip() in ("0", "1") for pin in outputs):
        return "ties"
    if len(inputs) == 1 and len(outputs) == 1 and cell.functions.get(outputs[0], "").strip() == inputs[0]:
        return "buffers"
    return "logic"


# NETLIST
NAME = r"\\\S+|[A-Za-z_][\w$]*"
DECLARATION = re.compile(rf"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?((?:(?:{NAME})\s*,\s*)*(?:{NAME}))\s*;$")
INSTANCE_HEAD = re.compile(rf"([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)$")
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*?)\s*;$")
EXPRESSION_TOKEN = re.compile(rf"\s*(?:(\{{)|(\}})|(,)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|({NAME})(?:\s*\[(\d+)(?::(\d+))?\])?)")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = []            # (pin, net)


class Netlist:
    def __init__(self):
        self.top = None
        self.widths = {}          # bus: (high, low)
        self.instances = []
        self.aliases = {}


def expand(netlist, name, high, low):
    if high is not None:
        high = int(high)
        low = int(low) if low is not None else high
        step = 1 if low <= high else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = 1 if low <= high else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]
    return [name]


def read_expression(netlist, text, where):
    """Nets of a connection or assign side, a constant bit as None."""
    nets = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Refused(f"{where}: cannot read '{text[position:].strip()}'")
        position = match.end()
        if match.group(4):
            nets.extend([None] * int(match.group(4).split("'")[0]))
        elif match.group(5):
            nets.extend(expand(netlist, match.group(5), match.group(6), match.group(7)))
    return nets


def read_netlist(path):
    netlist = Netlist()
    state = "outside"
    statement = []
    start = 0
    with open(path) as source:
        lines = source.read().split("\n")
    comment = False
    for number, raw in enumerate(lines, 1):
        line = raw
        if comment:
            if "*/" not in line:
                continue
            line = line.split("*/", 1)[1]
            comment = False
        line = re.sub(r"/\*.*?\*/", " ", line)
        if "/*" in line:
            line, comment = line.split("/*", 1)[0], True
        line = re.sub(r"(^|\s)//.*$", "", line).strip()
        if not line:
            continue
        where = f"{path}:{number}"

        if state == "outside":
            if line.startswith("module "):
                if netlist.top is not None:
                    raise Refused(f"{where}: a second module; the report needs a flat netlist")
                statement, start, state = [line], number, "header"
                if line.endswith(");"):
                    state = "body"
                    netlist.top = re.match(r"module\s+(\S+?)\s*\(", line).group(1)
                continue
            raise Refused(f"{where}: cannot read '{raw.strip()}'")

        if state == "header":
            statement.append(line)
            if line.endswith(");"):
                header = re.match(r"module\s+(\S+?)\s*\(", " ".join(statement))
                if not header:
                    raise Refused(f"{path}:{start}: cannot read the module header")
                netlist.top, state = header.group(1), "body"
            continue

        if state == "instance":
            statement.append(line)
            if line.endswith(");"):
                read_instance(netlist, " ".join(statement), f"{path}:{start}")
                state = "body"
            continue

        if line == "endmodule":
            state = "outside"
            continue
        declaration = DECLARATION.match(line)
        if declaration:
            direction, high, low, names = declaration.groups()
            if direction == "inout":
                raise Refused(f"{where}: inout port {names}")
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is not None:
                    netlist.widths[name.strip()] = (int(high), int(low))
            continue
        assign = ASSIGN.match(line)
        if assign:
            left = read_expression(netlist, assign.group(1), where)
            right = read_expression(netlist, assign.group(2), where)
            if len(left) != len(right):
                raise Refused(f"{where}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is None:
                    raise Refused(f"{where}: assign to a constant")
                if source is not None:
                    netlist.aliases[target] = source
            continue
        if INSTANCE_HEAD.match(line) and not line.startswith("module "):
            statement, start = [line], number
            if line.endswith(");"):
                read_instance(netlist, line, where)
            else:
                state = "instance"
            continue
        raise Refused(f"{where}: cannot read '{raw.strip()}'")

    if state != "outside" or netlist.top is None:
        raise Refused(f"{path}: ends inside a statement or holds no module")
    return netlist


def read_instance(netlist, text, where):
    head = INSTANCE_HEAD.match(text)
    if not head:
        raise Refused(f"{where}: cannot read '{text[:80]}'")
    master, name, rest = head.groups()
    instance = Instance(name.lstrip("\\").strip(), master)
    position = 0
    rest = rest.strip()
    if not rest.endswith(");"):
        raise Refused(f"{where}: instance {instance.name} does not end in ');'")
    body = rest[:-2]
    while position < len(body):
        connection = CONNECTION.match(body, position)
        if not connection:
            raise Refused(f"{where}: cannot read '{body[position:position + 60].strip()}' in {instance.name}")
        depth, cursor = 1, connection.end()
        while cursor < len(body) and depth:
            depth += {"(": 1, ")": -1}.get(body[cursor], 0)
            cursor += 1
        if depth:
            raise Refused(f"{where}: pin {connection.group(1)} of {instance.name} is never closed")
        for net in read_expression(netlist, body[connection.end():cursor - 1], where):
            if net is not None:
                instance.pins.append((connection.group(1), net))
        position = cursor
        separator = re.match(r"\s*,?\s*", body[position:])
        position += separator.end()
    netlist.instances.append(instance)


# ATTRIBUTION
def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()), name[match.end():]
    if "." in name:
        first, rest = name.split(".", 1)
        return first, rest
    return TOP_LEVEL, name


def group_of(name):
    unit, inside = unit_of(name)
    base = re.sub(r"\[\d+\]", "", inside.split("$", 1)[0])
    for label, pattern in GROUPS.get(unit, []):
        if re.match(pattern, base):
            return unit, label
    if unit in GROUPS:
        return unit, base
    return unit, unit


def attribute(netlist, cells):
    """Group of every instance: registers and macros by name, clock gates by the
    registers they clock, the rest by the cone of logic in front of registers."""
    instances = netlist.instances
    count = len(instances)
    resolve = netlist.aliases

    def root(net):
        seen = 0
        while net in resolve and seen < 1000:
            net, seen = resolve[net], seen + 1
        return net

    drivers = {}
    loads = defaultdict(list)         # net: [(instance index, counts as a register input)]
    inputs_of = [[] for _ in range(count)]
    for index, instance in enumerate(instances):
        cell = cells[instance.master]
        for pin, net in instance.pins:
            net = root(net)
            if cell.pins[pin] == "output":
                if net in drivers:
                    raise Refused(f"net {net} has two drivers, {instances[drivers[net]].name} and {instance.name}")
                drivers[net] = index
            else:
                sink = pin not in cell.clock_pins and pin not in cell.async_pins
                loads[net].append((index, sink))
                inputs_of[index].append(net)

    sequential = [cells[instance.master].kind in ("flops", "macros", "clock_gates") for instance in instances]
    group = [None] * count
    for index, instance in enumerate(instances):
        if cells[instance.master].kind in ("flops", "macros"):
            group[index] = group_of(instance.name)

    # Clock gates join the group that most of their registers belong to
    for index, instance in enumerate(instances):
        if cells[instance.master].kind != "clock_gates":
            continue
        votes = Counter()
        for pin, net in instance.pins:
            if cells[instance.master].pins[pin] == "output":
                for load, _ in loads.get(root(net), []):
                    if group[load] is not None:
                        votes[group[load]] += 1
        group[index] = min(votes, key=lambda key: (-votes[key], key)) if votes else group_of(instance.name)

    # Logic in reverse topological order: loads before their drivers
    outputs_of = [[] for _ in range(count)]
    for net, index in drivers.items():
        outputs_of[index].append(net)
    pending = [0] * count
    for index in range(count):
        if sequential[index]:
            continue
        for net in outputs_of[index]:
            for load, _ in loads.get(net, []):
                if not sequential[load]:
                    pending[index] += 1
    ready = [index for index in range(count) if not sequential[index] and pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for net in inputs_of[index]:
            driver = drivers.get(net)
            if driver is not None and not sequential[driver]:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    logic_count = sum(1 for index in range(count) if not sequential[index])
    if len(order) != logic_count:
        stuck = next(instances[index].name for index in range(count) if not sequential[index] and pending[index])
        raise Refused(f"a loop of logic runs through {stuck}")

    # Nearest register input: a cell takes the group of its loads that are
    # fewest levels from one, by majority of those loads, then by name
    unit_bits = {}
    distance = [None] * count
    reach = [0] * count
    for index in order:
        if cells[instances[index].master].kind == "ties":
            continue
        best, votes = None, Counter()
        for net in outputs_of[index]:
            for load, sink in loads.get(net, []):
                if sequential[load]:
                    if not sink:
                        continue
                    level, candidate = 0, group[load]
                    bit = unit_bits.setdefault(candidate[0], 1 << len(unit_bits))
                    reach[index] |= bit
                elif distance[load] is not None:
                    level, candidate = distance[load], group[load]
                    reach[index] |= reach[load]
                else:
                    continue
                if best is None or level < best:
                    best, votes = level, Counter()
                if level == best:
                    votes[candidate] += 1
        if votes:
            distance[index] = best + 1
            group[index] = min(votes, key=lambda key: (-votes[key], key))

    # Logic that reaches no register input goes with the nearest register that
    # drives it; what neither side ties to a register is the top level's
    for index in reversed(order):
        if group[index] is not None or cells[instances[index].master].kind == "ties":
            continue
        votes = Counter()
        for net in inputs_of[index]:
            driver = drivers.get(net)
            if driver is not None and group[driver] is not None and cells[instances[driver].master].kind != "ties":
                votes[group[driver]] += 1
        group[index] = min(votes, key=lambda key: (-votes[key], key)) if votes else (TOP_LEVEL, TOP_LEVEL)
    for index in range(count):
        if group[index] is None:
            group[index] = (TOP_LEVEL, TOP_LEVEL)

    shared = [bin(bits).count("1") > 1 for bits in reach]
    graph = {"order": order, "drivers": drivers, "loads": loads, "inputs": inputs_of, "outputs": outputs_of,
             "sequential": sequential}
    return group, shared, graph


def breakdown(netlist, cells, group, graph, label):
    """Logic of one register group by how many of its flops each cell reaches,
    and by the other units whose registers feed it."""
    instances = netlist.instances
    chosen = sorted({key for key in group if key[1] == label})
    if len(chosen) != 1:
        raise Refused(f"no single register group named '{label}'")
    chosen = chosen[0]
    sequential, order = graph["sequential"], graph["order"]
    bits = {}
    for index, instance in enumerate(instances):
        if group[index] == chosen and cells[instance.master].kind == "flops":
            bits[index] = 1 << len(bits)

    reached = {}
    for index in order:
        total = 0
        for net in graph["outputs"][index]:
            for load, _ in graph["loads"].get(net, []):
                total |= bits.get(load, 0) if sequential[load] else reached.get(load, 0)
        if total:
            reached[index] = total

    # Other units whose registers feed each cell, as bits
    unit_bits = {}
    fed = {}
    for index in reversed(order):
        total = 0
        for net in graph["inputs"][index]:
            driver = graph["drivers"].get(net)
            if driver is None:
                continue
            if sequential[driver]:
                if group[driver][0] != chosen[0]:
                    total |= unit_bits.setdefault(group[driver][0], 1 << len(unit_bits))
            else:
                total |= fed.get(driver, 0)
        if total:
            fed[index] = total

    spans = [(1, 1, "1"), (2, 32, "2 to 32"), (33, 256, "33 to 256"), (257, None, "over 256")]
    cells_in = defaultdict(lambda: [0] * len(spans))
    area_in = [0.0] * len(spans)
    for index, instance in enumerate(instances):
        if group[index] != chosen or sequential[index]:
            continue
        count = bin(reached.get(index, 0)).count("1")
        column = next((position for position, (low, high, _) in enumerate(spans)
                       if count >= low and (high is None or count <= high)), 0)
        cells_in["cells"][column] += 1
        area_in[column] += cells[instance.master].area
        for unit, bit in unit_bits.items():
            if fed.get(index, 0) & bit:
                cells_in["fed by " + unit][column] += 1

    lines = [f"Logic of {chosen[0]} / {chosen[1]} by the number of its {len(bits):,} flops that each cell reaches,",
             "and the cells that registers of other units feed",
             f"{'flops reached':<28}" + "".join(f"{text:>11}" for _, _, text in spans),
             f"{'cells':<28}" + "".join(f"{value:>11,}" for value in cells_in["cells"]),
             f"{'area um2':<28}" + "".join(f"{value:>11,.0f}" for value in area_in)]
    feeders = sorted((key for key in cells_in if key != "cells"), key=lambda key: unit_order(key[len("fed by "):]))
    for key in feeders:
        lines.append(f"{key:<28}" + "".join(f"{value:>11,}" for value in cells_in[key]))
    return lines


# REPORT
def read_summary(path):
    figures = {}
    try:
        text = path.read_text()
    except OSError as error:
        raise Refused(f"summary {path}: {error.strerror}")
    for line in text.splitlines():
        match = re.match(r"(\w+)\s+(\d+)\s+([\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    for kind in KINDS + ("cells",):
        if kind not in figures:
            raise Refused(f"summary {path}: no line for {kind}")
    return figures


def unit_order(unit):
    fixed = ["update engine", "lane", "reciprocal", "steering scan", "steering store", "output stream", "input FIFO",
             "packet parser", "configuration", "state bank", "exponent store", "reset synchronisers"]
    for position, label in enumerate(fixed):
        if unit == label or unit.startswith(label + " "):
            return (position, unit)
    return (len(fixed) + (unit == TOP_LEVEL), unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", action="append", required=True, type=Path, help="standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], type=Path)
    parser.add_argument("--summary", required=True, type=Path, help="synthesis summary that the totals must match")
    parser.add_argument("--breakdown", action="append", default=[], metavar="GROUP",
                        help="split the logic of a register group by its fan-out and fan-in")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells, False)
        for path in args.macro_liberty:
            read_liberty(path, cells, True)
        summary = read_summary(args.summary)
        netlist = read_netlist(args.netlist)

        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                raise Refused(f"{instance.name} is a {instance.master}, which no Liberty holds")
            for pin, _ in instance.pins:
                if pin not in cell.pins:
                    raise Refused(f"{instance.name} connects pin {pin}, which {instance.master} does not have")

        # Totals by kind against the summary, which gives areas to 0.1 um2
        totals = {kind: [0, 0.0] for kind in KINDS}
        for instance in netlist.instances:
            cell = cells[instance.master]
            totals[cell.kind][0] += 1
            totals[cell.kind][1] += cell.area
        standard = [kind for kind in KINDS if kind != "macros"]
        totals["cells"] = [sum(totals[kind][0] for kind in standard), sum(totals[kind][1] for kind in standard)]
        misses = []
        for kind in KINDS + ("cells",):
            expected_count, expected_area = summary[kind]
            count, area = totals[kind]
            if count != expected_count or abs(area - expected_area) > 0.05 + 1e-9 * expected_area:
                misses.append(f"{kind}: {count} cells, {area:.1f} um2 here, {expected_count} and "
                              f"{expected_area:.1f} um2 in the summary")
        if misses:
            raise Refused("totals disagree with the synthesis summary: " + "; ".join(misses))

        group, shared, graph = attribute(netlist, cells)
        details = [breakdown(netlist, cells, group, graph, label) for label in args.breakdown]
    except Refused as error:
        print(f"FAIL area: {error}")
        return 1
    except OSError as error:
        print(f"FAIL area: {error.filename}: {error.strerror}")
        return 1

    # FIGURES BY GROUP
    figures = defaultdict(lambda: [0, 0, 0.0, 0])     # cells, flops, area, shared cells
    macros = []
    for index, instance in enumerate(netlist.instances):
        cell = cells[instance.master]
        if cell.kind == "macros":
            macros.append((group[index][0], instance.name, instance.master, cell.area))
            continue
        row = figures[group[index]]
        row[0] += 1
        row[1] += cell.kind == "flops"
        row[2] += cell.area
        row[3] += shared[index]
    total_area = totals["cells"][1]

    units = defaultdict(lambda: [0, 0, 0.0, 0])
    for (unit, _), row in figures.items():
        for position in range(4):
            units[unit][position] += row[position]

    def line(label, row):
        return (f"{label:<36} {row[0]:>8,} {row[1]:>7,} {row[2]:>12,.0f} {100.0 * row[2] / total_area:>6.1f} %"
                f" {row[3]:>8,}")

    out = []
    out.append(f"Area by unit of {args.netlist}")
    out.append(f"cell areas from {', '.join(str(path) for path in args.liberty)}")
    out.append("")
    out.append("Registers and macros count with the unit and register group that their names give, and clock")
    out.append("gates with the registers they clock. Every other cell counts with the register group whose data")
    out.append("or enable inputs it reaches through the fewest cells; where loads of several groups are equally")
    out.append("near, the group that most of them belong to takes it, then the first by name. Reset and clock")
    out.append("pins are not register inputs. Logic that reaches none counts with the nearest register driving")
    out.append("it, and the ties with the top level. 'shared' counts the cells whose fan-out also reaches the")
    out.append("registers of another unit.")
    out.append("")
    header = f"{'unit':<36} {'cells':>8} {'flops':>7} {'area um2':>12} {'share':>8} {'shared':>8}"
    out.append(header)
    out.append("-" * len(header))
    for unit in sorted(units, key=unit_order):
        out.append(line(unit, units[unit]))
        inside = sorted(((label, row) for (owner, label), row in figures.items() if owner == unit and unit in GROUPS),
                        key=lambda item: -item[1][2])
        for label, row in inside:
            out.append(line("  " + label, row))
    out.append("-" * len(header))
    flops = sum(row[1] for row in units.values())
    shared_total = sum(row[3] for row in units.values())
    out.append(f"{'total':<36} {totals['cells'][0]:>8,} {flops:>7,} {total_area:>12,.1f} {'100.0 %':>8}"
               f" {shared_total:>8,}")
    out.append("")
    out.append("Macros, not in the standard-cell area")
    for unit, name, master, area in sorted(macros):
        out.append(f"  {name:<34} {master:<34} {area:>12,.1f}")
    out.append(f"  {'total':<34} {len(macros):>34} {sum(macro[3] for macro in macros):>12,.1f}")
    for lines in details:
        out.append("")
        out.extend(lines)
    out.append("")
    out.append(f"Totals against {args.summary}")
    for kind in KINDS + ("cells",):
        out.append(f"  {kind:<12} {totals[kind][0]:>8,} {totals[kind][1]:>14,.1f}   summary {summary[kind][0]:>8,}"
                   f" {summary[kind][1]:>14,.1f}")
    out.append(f"CHECK area: {totals['cells'][0]:,} cells, {flops:,} flops and {total_area:,.1f} um2 of standard cells,"
               f" as the synthesis summary gives")

    report = "\n".join(out) + "\n"
    print(report, end="")
    if args.out:
        args.out.write_text(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())

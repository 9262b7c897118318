#!/usr/bin/env python3
"""Power of the routed block by class, unit and clock gate, from the power of each instance."""

import argparse
import csv
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from area_report import Refused, attribute, read_liberty, read_netlist  # noqa: E402

CLASSES = ("clock tree", "clock gates", "flops", "logic", "macros", "spares")
TOP_LEVEL = "top level"

# UNITS
# Module instances by the first part of their flat names. The reset synchronisers
# count with the top level. Spare cells are a unit and a class of their own, and
# the clock tree's share for their flops goes to them.
SPARES = "spares"
SPARE = re.compile(r"spare_g\d{3}_")
UNIT_ORDER = ["u_engine", "u_scan", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_exponent", "u_fifo",
              "u_parser", "u_config", "u_output", "u_steering", TOP_LEVEL, SPARES]

# Labels that the area report's cone attribution gives, by unit
AREA_LABELS = [
    (r"lane \d+|reciprocal|update engine", "u_engine"),
    (r"steering scan", "u_scan"),
    (r"state bank (\d+)", "u_bank{}"),
    (r"exponent store", "u_exponent"),
    (r"input FIFO", "u_fifo"),
    (r"packet parser", "u_parser"),
    (r"configuration", "u_config"),
    (r"output stream", "u_output"),
    (r"steering store", "u_steering"),
    (r"reset synchronisers|top level", TOP_LEVEL),
]

# Pins whose activity comes from the workload or is fixed by the circuit
KNOWN_ORIGINS = {"saif", "clock", "constant"}
MISSING_LIMIT = 0.05
TOTAL_TOLERANCE = 0.01
SUM_TOLERANCE = 1e-3


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    if SPARE.match(name):
        return SPARES
    if name.startswith("u_rst_") or "." not in name:
        return TOP_LEVEL
    return name.split(".", 1)[0]


def unit_of_label(label):
    for pattern, unit in AREA_LABELS:
        match = re.fullmatch(pattern, label)
        if match:
            return unit.format(*match.groups())
    return label


# INPUTS
def read_table(path, columns, numeric):
    """Rows of a tab-separated file with exactly the given header; any other line is refused."""
    if not path.is_file():
        raise Refused(f"no file {path}")
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Refused(f"{path}:1: header {header}, expected {columns}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Refused(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            try:
                for index in numeric:
                    fields[index] = float(fields[index])
            except ValueError:
                raise Refused(f"{path}:{number}: cannot parse '{line.strip()[:100]}'") from None
            rows.append(fields)
    if not rows:
        raise Refused(f"{path} holds no rows")
    return rows


def read_design_total(log):
    """Total power in W from the report_power table at the end of the power run's log."""
    if not log.is_file():
        raise Refused(f"no file {log}")
    totals = re.findall(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log.read_text(), flags=re.M)
    if not totals:
        raise Refused(f"{log}: no report_power total")
    return float(totals[-1][3])


def read_groups(log):
    groups = {}
    for name, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                  log.read_text(), flags=re.M):
        groups[name.lower()] = float(total)
    return groups


def read_signoff(csv_path, report_path):
    if report_path:
        path = Path(report_path)
        if not path.is_file():
            raise Refused(f"no file {path}")
        figures = json.loads(path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise Refused(f"{path} has no figure power_mw")
        return float(figures["power_mw"]), str(path)
    path = Path(csv_path)
    if not path.is_file():
        raise Refused(f"no file {path}")
    with open(path) as source:
        values = [row["value"] for row in csv.DictReader(source) if row.get("figure") == "power_mw"]
    if len(values) != 1:
        raise Refused(f"{path} holds {len(values)} rows of power_mw, expected one")
    return float(values[0]), str(path)


def read_clocks(design):
    path = Path(design)
    if not path.is_file():
        raise Refused(f"no file {path}")
    return {clock["port"]: float(clock["period_ns"]) for clock in json.loads(path.read_text())["clocks"]}


# CLOCK NETWORK
def trace_clocks(netlist, cells, clocks):
    """Walks each clock port through buffers, inverters and clock gates to the clock
    pins of flops and macros. Returns the parent of every tree cell, gate and sink,
    the clock of each, and the loads of the clock network that are none of these."""
    instances = netlist.instances
    loads = defaultdict(list)
    outputs = {}
    for index, instance in enumerate(instances):
        cell = cells[instance.master]
        for pin, net in instance.pins:
            if cell.pins[pin] == "output":
                outputs.setdefault(index, []).append(net)
            else:
                loads[net].append((index, pin))

    parent, clock_of, strays = {}, {}, []
    for port in clocks:
        frontier = [(port, None)]
        while frontier:
            net, driver = frontier.pop()
            for index, pin in loads.get(net, []):
                cell = cells[instances[index].master]
                role = None
                if cell.kind in ("flops", "macros") and pin in cell.clock_pins:
                    role = "sink"
                elif cell.kind == "clock_gates" and pin in cell.clock_pins:
                    role = "gate"
                elif cell.kind == "buffers" or instances[index].master.startswith("sg13g2_inv_"):
                    role = "tree"
                if role is None:
                    strays.append((instances[index].name, pin))
                    continue
                if index in parent:
                    raise Refused(f"{instances[index].name} is reached twice in the clock network")
                parent[index] = driver
                clock_of[index] = port
                if role != "sink":
                    frontier.extend((output, index) for output in outputs.get(index, []))
    return parent, clock_of, strays


# REPORT
def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def table(headers, rows, aligns):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

    def line(row):
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return [line(headers), rule] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="log of the power run, with report_power at its end")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--macro-liberty", type=Path, action="append", default=[])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        for path in [args.instances, args.pins, args.log, args.netlist, args.liberty] + args.macro_liberty:
            if not path.is_file():
                raise Refused(f"no file {path}")
        clocks = read_clocks(args.design)
        reference_mw, reference_source = read_signoff(args.signoff_csv, args.signoff_report)
        power_rows = read_table(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                                (2, 3, 4, 5))
        pin_rows = read_table(args.pins, ["pin", "direction", "density", "duty", "origin"], (2, 3))
        design_total = read_design_total(args.log)
        groups = read_groups(args.log)

        cells = {}
        read_liberty(args.liberty, cells, False)
        for path in args.macro_liberty:
            read_liberty(path, cells, True)
        netlist = read_netlist(args.netlist)
        unknown = sorted({instance.master for instance in netlist.instances} - set(cells))
        if unknown:
            raise Refused(f"{args.netlist} uses cells that no Liberty holds: {', '.join(unknown[:5])}")
        group, _, _ = attribute(netlist, cells)
        parent, clock_of, strays = trace_clocks(netlist, cells, clocks)

        # POWER OF EACH INSTANCE
        power = {}
        for name, master, internal, switching, leakage, total in power_rows:
            if abs(internal + switching + leakage - total) > SUM_TOLERANCE * max(abs(total), 1e-9):
                raise Refused(f"{args.instances}: {name}: internal, switching and leakage add up to "
                              f"{internal + switching + leakage:.6e} W, not its total {total:.6e} W")
            power[plain(name)] = (master, internal, switching, leakage, total)
        names = [instance.name for instance in netlist.instances]
        missing = [name for name in names if name not in power]
        extra = len(power) - (len(names) - len(missing))
        if missing or extra:
            raise Refused(f"{args.instances} and {args.netlist} differ: {len(missing)} instances without power "
                          f"({', '.join(missing[:3])}), {extra} not in the netlist")
        instance_total = sum(entry[4] for entry in power.values())
        if abs(instance_total - design_total) > SUM_TOLERANCE * design_total:
            raise Refused(f"the instances add up to {instance_total * 1e3:.3f} mW, the power run gives "
                          f"{design_total * 1e3:.3f} mW")

        # ACTIVITY
        origins = Counter(row[4] for row in pin_rows)
        unknown_pins = sum(count for origin, count in origins.items() if origin not in KNOWN_ORIGINS)
        missing_share = unknown_pins / len(pin_rows)
        if missing_share > MISSING_LIMIT:
            raise Refused(f"the activity file misses {unknown_pins} of {len(pin_rows)} pins "
                          f"({missing_share:.1%}, at most {MISSING_LIMIT:.0%}): "
                          + ", ".join(f"{origin} {count}" for origin, count in origins.most_common()))
        activity = {plain(row[0]): (row[2], row[3]) for row in pin_rows}

        # CLASS AND UNIT OF EACH INSTANCE
        instances = netlist.instances
        kind_class = {"flops": "flops", "clock_gates": "clock gates", "macros": "macros"}
        klass, unit = [], []
        for index, instance in enumerate(instances):
            kind = cells[instance.master].kind
            if index in parent and kind not in ("flops", "macros", "clock_gates"):
                klass.append("clock tree")
            else:
                klass.append(kind_class.get(kind, "logic"))
            if kind in ("flops", "macros", "clock_gates") or "." in instance.name or SPARE.match(instance.name):
                unit.append(unit_of_name(instance.name))
            else:
                unit.append(unit_of_label(group[index][0]))

        def gate_of(index):
            driver = parent.get(index)
            while driver is not None and klass[driver] != "clock gates":
                driver = parent.get(driver)
            return driver

        owners = {index: gate_of(index) for index in parent}

        # Sinks below each clock network node, by unit and by whether they are free-running flops
        children = defaultdict(list)
        for index, driver in parent.items():
            children[driver].append(index)
        below = {}

        def sinks_below(index):
            if index not in below:
                if klass[index] in ("flops", "macros"):
                    free = klass[index] == "flops" and owners[index] is None
                    below[index] = Counter({(unit[index], free): 1})
                else:
                    total = Counter()
                    for child in children[index]:
                        total.update(sinks_below(child))
                    below[index] = total
            return below[index]

        sys.setrecursionlimit(10000)
        for index in parent:
            sinks_below(index)

        leaves = [index for index in parent if klass[index] == "clock tree"
                  and any(klass[child] in ("flops", "macros") for child in children[index])]
        idle_tree = sorted(instances[index].name for index in parent
                           if klass[index] == "clock tree" and not sum(below[index].values()))

        # Tree cells are shared among the units of the flops and macros that they clock
        share = {}
        free_tree = Counter()
        for index, instance in enumerate(instances):
            share[index] = {unit[index]: 1.0}
            if klass[index] == "clock tree" and sum(below[index].values()):
                count = sum(below[index].values())
                share[index] = defaultdict(float)
                for (name, free), value in below[index].items():
                    share[index][name] += value / count
                    if free:
                        free_tree[name] += power[instance.name][4] * value / count

        # The tables put spare cells in a class of their own; the clock network
        # above keeps their flops as sinks.
        by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        by_unit = defaultdict(lambda: defaultdict(float))
        counts = Counter()
        for index, instance in enumerate(instances):
            _, internal, switching, leakage, total = power[instance.name]
            column = SPARES if unit[index] == SPARES else klass[index]
            sums = by_class[column]
            sums[0] += internal
            sums[1] += switching
            sums[2] += leakage
            sums[3] += total
            counts[column] += 1
            for name, fraction in share[index].items():
                by_unit[name][column] += total * fraction
                by_unit[name]["leakage"] += leakage * fraction
        class_total = sum(sums[3] for sums in by_class.values())
        unit_total = sum(sum(value for key, value in row.items() if key != "leakage") for row in by_unit.values())
        for label, value in (("classes", class_total), ("units", unit_total)):
            if abs(value - instance_total) > SUM_TOLERANCE * instance_total:
                raise Refused(f"the {label} add up to {value * 1e3:.3f} mW, the instances to {instance_total * 1e3:.3f} mW")

        # CLOCK GATES
        gates = [index for index in parent if klass[index] == "clock gates"]
        behind = {index: [0, 0, 0.0] for index in gates}        # flops, tree cells, their power
        free_flops = Counter()
        free_power = Counter()
        free_toggles = defaultdict(float)
        for index, owner in owners.items():
            if owner is not None:
                behind[owner][2] += power[instances[index].name][4]
            if klass[index] == "flops":
                if owner is None:
                    free_flops[unit[index]] += 1
                    free_power[unit[index]] += power[instances[index].name][4]
                    period = clocks[clock_of[index]]
                    density = activity.get(f"{instances[index].name}/Q", (0.0, 0.0))[0]
                    free_toggles[unit[index]] += density * period * 1e-9
                else:
                    behind[owner][0] += 1
            elif klass[index] == "clock tree" and owner is not None:
                behind[owner][1] += 1

        gate_rows = []
        for index in gates:
            name = instances[index].name
            out_pin = next(pin for pin, _ in instances[index].pins if cells[instances[index].master].pins[pin] == "output")
            if f"{name}/{out_pin}" not in activity:
                raise Refused(f"no activity for {name}/{out_pin}")
            density = activity[f"{name}/{out_pin}"][0]
            duty = density * clocks[clock_of[index]] * 1e-9 / 2
            gate_rows.append((name, unit[index], duty, behind[index][0], behind[index][1],
                              power[name][4], behind[index][2]))
    except (Refused, OSError, KeyError, ValueError) as error:
        print(f"FAIL power_report: {error}")
        return 1

    # TABLES
    total_mw = instance_total * 1e3
    difference = (total_mw - reference_mw) / reference_mw
    lines = [f"Power of {netlist.top}, sustained workload, typical corner", ""]
    lines.append(f"total {total_mw:.3f} mW, sign-off {reference_mw:.3f} mW ({reference_source}), "
                 f"difference {difference:+.2%} (at most {TOTAL_TOLERANCE:.0%})")
    lines.append(f"pins with activity from the workload or fixed: {len(pin_rows) - unknown_pins} of {len(pin_rows)} "
                 f"({1 - missing_share:.2%}); " + ", ".join(f"{origin} {count}" for origin, count in origins.most_common()))
    lines.append("report_power groups (mW): " + ", ".join(f"{name} {value * 1e3:.3f}" for name, value in groups.items()))
    if idle_tree:
        lines.append(f"clock tree cells with no clock pin below them: {len(idle_tree)}, "
                     f"{sum(power[name][4] for name in idle_tree) * 1e3:.3f} mW (listed at the end)")
    if strays:
        lines.append(f"clock network loads that are no clock pin: {len(strays)} "
                     f"({', '.join(f'{name}/{pin}' for name, pin in strays[:4])})")
    lines.append("")

    lines.append("BY CLASS (mW)")
    rows = []
    for name in CLASSES:
        internal, switching, leakage, total = by_class.get(name, [0.0] * 4)
        rows.append([name, counts[name], milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{total / instance_total:6.1%}"])
    totals = [sum(by_class[name][column] for name in by_class) for column in range(4)]
    rows.append(["total", sum(counts.values())] + [milliwatts(value) for value in totals] + ["100.0%"])
    lines += table(["class", "cells", "internal", "switching", "leakage", "total", "share"], rows, "lrrrrrr")
    lines.append(f"of the clock tree, the leaf cells that drive clock pins of flops and macros: {len(leaves)} cells, "
                 f"{sum(power[instances[index].name][4] for index in leaves) * 1e3:.3f} mW")
    lines.append("")

    lines.append("BY UNIT (mW)")
    rows = []
    order = UNIT_ORDER + sorted(set(by_unit) - set(UNIT_ORDER))
    for name in order:
        if name not in by_unit:
            continue
        row = by_unit[name]
        total = sum(row[key] for key in CLASSES)
        rows.append([name] + [milliwatts(row[key]) for key in CLASSES] + [milliwatts(row["leakage"]), milliwatts(total)])
    rows.append(["total"] + [milliwatts(sum(by_unit[name][key] for name in by_unit)) for key in CLASSES]
                + [milliwatts(sum(by_unit[name]["leakage"] for name in by_unit)), milliwatts(instance_total)])
    lines += table(["unit", "clock tree", "gates", "flops", "logic", "macros", "spares", "leakage", "total"], rows,
                   "lrrrrrrrr")
    lines.append("")

    lines.append("FREE-RUNNING FLOPS (no clock gate ahead), with their share of the clock tree")
    rows = []
    for name in order:
        if free_flops[name]:
            rows.append([name, free_flops[name], milliwatts(free_power[name]), milliwatts(free_tree[name]),
                         f"{free_toggles[name] / free_flops[name]:.4f}"])
    rows.append(["total", sum(free_flops.values()), milliwatts(sum(free_power.values())),
                 milliwatts(sum(free_tree.values())), ""])
    lines += table(["unit", "flops", "flops mW", "tree mW", "Q transitions a cycle"], rows, "lrrrr")
    lines.append("")

    gate_rows.sort(key=lambda row: (-(row[5] + row[6]), row[0]))
    lines.append(f"CLOCK GATES ({len(gate_rows)}), by the power of the gate and all behind it")
    rows = [[name, gate_unit, f"{duty:.4f}", flops, tree, milliwatts(gate_power), milliwatts(below_power)]
            for name, gate_unit, duty, flops, tree, gate_power, below_power in gate_rows]
    lines += table(["gate", "unit", "duty", "flops", "tree cells", "gate", "behind"], rows, "llrrrrr")
    lines.append("")

    lines.append("CLOCK GATES BY UNIT")
    rows = []
    for name in order:
        members = [row for row in gate_rows if row[1] == name]
        if not members:
            continue
        duties = [row[2] for row in members]
        rows.append([name, len(members), f"{sum(duties) / len(duties):.4f}", f"{max(duties):.4f}",
                     sum(1 for duty in duties if duty == 0.0), sum(row[3] for row in members),
                     sum(row[4] for row in members), milliwatts(sum(row[5] for row in members)),
                     milliwatts(sum(row[6] for row in members))])
    lines += table(["unit", "gates", "mean duty", "max duty", "never open", "flops", "tree cells", "gates",
                    "behind"], rows, "lrrrrrrrr")
    lines.append("")
    if idle_tree:
        lines.append("CLOCK TREE CELLS WITH NO CLOCK PIN BELOW THEM")
        lines += table(["cell", "master", "power"], [[name, power[name][0], milliwatts(power[name][4])]
                                                     for name in idle_tree], "llr")
        lines.append("")
    lines.append(f"report written in {time.time() - started:.0f} s")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if abs(difference) > TOTAL_TOLERANCE:
        print(f"FAIL power_report: the total, {total_mw:.3f} mW, is {difference:+.2%} from sign-off's {reference_mw:.3f} mW")
        return 1
    print(f"PASS power_report: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

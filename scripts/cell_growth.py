#!/usr/bin/env python3
"""Cell count of each flow stage, from the synthesized netlist to the ECO, by cause."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

# STAGES
# Label, database under the flow's results, and the logs of the steps that made it
FLOW_STAGES = [
    ("floorplan", "base/2_floorplan.odb",
     ["base/2_1_floorplan", "base/2_2_floorplan_macro", "base/2_3_floorplan_tapcell", "base/2_4_floorplan_pdn"]),
    ("global place", "base/3_3_place_gp.odb",
     ["base/3_1_place_gp_skip_io", "base/3_2_place_iop", "base/3_3_place_gp"]),
    ("place repair", "base/3_place.odb", ["base/3_4_place_resized", "base/3_5_place_dp"]),
    ("clock tree", "base/4_cts.odb", ["base/4_1_cts"]),
    ("global route", "base/5_1_grt.odb", ["base/5_1_grt"]),
    ("route, fill", "base/6_final.odb", ["base/5_2_route", "base/5_3_fillcell", "base/6_1_fill"]),
    ("clock balance", "eco/6_0_balanced.odb", ["eco/6_0_balance", "eco/6_0_balance_second", "eco/6_0_balance_third",
                                                  "eco/6_0_balance_fourth"]),
    ("ECO", "eco/6_final.odb", ["eco/6_0_eco", "eco/6_0_eco_second", "eco/6_0_eco_third"]),
]

# CAUSES
# First match wins. Spares are their own class whatever their master; then
# masters are tested before names, and a name that the netlist holds is the
# netlist's own cell, whatever its size now.
PHYSICAL = "physical"
CAUSES = [
    ("spare", "spare cells", "name", re.compile(r"spare_g\d{3}_")),
    ("macro", "SRAM macros", "master", re.compile(r"(?!sg13g2_)")),
    ("fill", "fill and decap (physical only)", "master", re.compile(r"sg13g2_(fill|decap)_\d+$")),
    ("tap", "taps (physical only)", "master", re.compile(r"\w*tap\w*$", re.I)),
    ("diode", "antenna diodes", "master", re.compile(r"sg13g2_antennanp$")),
    ("tie", "tie cells", "master", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("repeater", "synthesized buffers and inverters", "netlist", re.compile(r"sg13g2_(buf|inv)_\d+$")),
    ("netlist", "other synthesized cells", "netlist", None),
    ("port", "port buffers", "name", re.compile(r"(input|output)\d+$|scan_out_\d+__buffer$")),
    ("control", "reset and scan enable trees", "name", re.compile(r".+_tree(_inverted)?_(l\d+_\d+|root)(_mouth_\d+)*$|.+_inverted$")),
    ("clock", "clock tree buffers and gates", "name",
     re.compile(r"clk(buf|inv|load|gate)_?\w*$|clkload\d+$|.+_clock(_delay)?\d*$|clock_delay\d+$|.+_split\d*$|.+_mouth\d*$"
                r"|clk_\w+_channel_\d+$")),
    ("hold", "hold buffers", "name", re.compile(r"hold\d+$")),
    ("setup", "setup repair buffers", "name", re.compile(r"(rebuffer|split)\d+$")),
    ("electrical", "slew, capacitance and fanout buffers", "name", re.compile(r"(fanout|load_slew|max_cap|wire|max_length|slew_repeater)\d*$")),
    ("rebuilt", "logic rebuilt by the setup repair", "name", re.compile(r"remap\d+$")),
    ("clone", "cloned gates", "name", re.compile(r"clone\d+$")),
]
PHYSICAL_CAUSES = {"fill", "tap"}
APART = PHYSICAL_CAUSES | {"macro", "spare"}
CAUSE_LABELS = dict((key, label) for key, label, _, _ in CAUSES)

# EVIDENCE
# Log lines that count cells, and the repair commands as run
EVIDENCE = re.compile(
    r"^\[(INFO|WARNING) [A-Z]{3}-\d{4}\].*\b(Inserted|Removed|Resized|Created|Rebuilt|Swapped|Placed|added) \d+"
    r"|^\[(INFO|WARNING) [A-Z]{3}-\d{4}\].*\bFound \d+ \S+ (with setup|with hold|violations)"
    r"|^\[(INFO|WARNING) [A-Z]{3}-\d{4}\].*(\b\d+ buffers\b|misses$)"
    r"|^(repair_design|repair_timing|clock_tree_synthesis)\b")


class Unreadable(Exception):
    pass


def read_netlist(path):
    """Instance names and masters of a flat structural netlist."""
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as lines:
        for line in lines:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return cells


def read_def(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    cells = {}
    declared = None
    with open(path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if len(cells) != declared:
        raise Unreadable(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def write_def(batch, database, target):
    environment = dict(os.environ, FLOW_DB=str(database), FLOW_DEF=str(target))
    target.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(batch) + ["flow/write_def.tcl"], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not target.exists():
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise Unreadable(f"{database}: no DEF written (exit {result.returncode}): {tail}")


def classify(name, master, netlist):
    for key, _, kind, pattern in CAUSES:
        if kind == "master" and pattern.match(master):
            return key
        if kind == "netlist" and name in netlist and (pattern is None or pattern.match(master)):
            return key
        if kind == "name" and pattern.match(name):
            return key
    return None


def evidence(log):
    with open(log) as lines:
        return [line.rstrip() for line in lines if EVIDENCE.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="the netlist that the flow read")
    parser.add_argument("--flow", type=Path, help="the flow's work folder, for its own stages")
    parser.add_argument("--work", type=Path, default=Path("build/growth"), help="folder for the stage DEFs")
    parser.add_argument("--final-limit", type=int,
                        help="most standard cells, without fill, taps or spares, allowed at the last stage")
    parser.add_argument("--batch", help="database tool command that runs flow/write_def.tcl; without it the DEFs must exist")
    parser.add_argument("--stage", nargs="+", action="append", default=[], metavar="LABEL DEF [LOG",
                        help="a stage given by hand, after those of --flow")
    args = parser.parse_args()

    # Stage list: (label, DEF, database or None, logs)
    stages = []
    if args.flow:
        results = args.flow / "results/ihp-sg13g2/capon_bf"
        logs = args.flow / "logs/ihp-sg13g2/capon_bf"
        for label, database, stems in FLOW_STAGES:
            target = args.work / (database.replace("/", "_").replace(".odb", ".def"))
            stages.append((label, target, results / database, [logs / f"{stem}.log" for stem in stems]))
    for entry in args.stage:
        if len(entry) < 2:
            print(f"FAIL cell_growth: --stage {' '.join(entry)} names no DEF")
            return 1
        stages.append((entry[0], Path(entry[1]), None, [Path(log) for log in entry[2:]]))
    if not stages:
        print("FAIL cell_growth: no stage given (--flow or --stage)")
        return 1

    try:
        netlist = read_netlist(args.netlist)
        census = [("synthesis", netlist, [])]
        for label, target, database, logs in stages:
            if database is not None and args.batch:
                args.work.mkdir(parents=True, exist_ok=True)
                write_def(args.batch, database, target)
            lines = []
            for log in logs:
                lines.append(f"{log.name}:")
                lines.extend(f"  {line}" for line in evidence(log))
            census.append((label, read_def(target), lines))
    except (OSError, Unreadable) as error:
        print(f"FAIL cell_growth: {error}")
        return 1

    # CLASSIFICATION
    counts = []
    unknown = []
    for label, cells, _ in census:
        tally = Counter()
        for name, master in cells.items():
            cause = classify(name, master, netlist)
            if cause is None:
                unknown.append(f"{name} ({master}) at {label}")
            tally[cause] += 1
        counts.append(tally)
    if unknown:
        for entry in unknown[:20]:
            print(f"FAIL cell_growth: {entry} has no known cause")
        print(f"FAIL cell_growth: {len(unknown)} cells without a cause")
        return 1

    # Cells kept by name whose master changed since the stage before
    swapped, resized = [0], [0]
    for (_, before, _), (_, after, _) in zip(census, census[1:]):
        scan = sized = 0
        for name, master in after.items():
            old = before.get(name)
            if old is None or old == master or classify(name, master, netlist) in PHYSICAL_CAUSES:
                continue
            if old.startswith("sg13g2_df") and master.startswith("sg13g2_sdf"):
                scan += 1
            else:
                sized += 1
        swapped.append(scan)
        resized.append(sized)

    # TABLES
    labels = [label for label, _, _ in census]
    width = max(len(label) for label in CAUSE_LABELS.values()) + 2
    column = max(12, max(len(label) for label in labels) + 2)

    def row(title, values):
        return f"{title:<{width}}" + "".join(f"{value:>{column}}" for value in values)

    def logic(tally):
        return sum(number for cause, number in tally.items() if cause not in APART)

    print(f"cells by stage and cause ({args.netlist} to {stages[-1][1]})")
    print()
    print("count at the end of each stage")
    print(row("cause", labels))
    for key, label, _, _ in CAUSES:
        if any(tally[key] for tally in counts):
            print(row(label, [tally[key] for tally in counts]))
    print(row("standard cells, no fill or spares", [logic(tally) for tally in counts]))
    print()
    print("change in each stage")
    print(row("cause", labels[1:]))
    for key, label, _, _ in CAUSES:
        changes = [after[key] - before[key] for before, after in zip(counts, counts[1:])]
        if any(changes):
            print(row(label, [f"{change:+d}" for change in changes]))
    print(row("standard cells, no fill or spares", [f"{logic(after) - logic(before):+d}" for before, after in zip(counts, counts[1:])]))
    print(row("flops swapped for scan", swapped[1:]))
    print(row("cells resized", resized[1:]))
    print()
    print("evidence from the logs")
    for label, _, lines in census[1:]:
        print(f"{label}:")
        for line in lines:
            print(f"  {line}")
    total = logic(counts[-1]) - logic(counts[0])
    print()
    if args.final_limit is not None and logic(counts[-1]) > args.final_limit:
        print(f"FAIL cell_growth: {logic(counts[-1])} cells at {labels[-1]} without the spares, "
              f"over the limit of {args.final_limit}")
        return 1
    limit = f", within {args.final_limit}" if args.final_limit is not None else ""
    print(f"CHECK cell_growth: {logic(counts[0])} synthesized cells to {logic(counts[-1])} at {labels[-1]} "
          f"({total:+d}) without the {counts[-1]['spare']} spare cells{limit}, every cell classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Aimed states of the dwell restart, counted from the restart monitor's lines in bench logs.

Each log is named after its run (test=NAME,seed=N,append=NAME.log) and has a .code file beside
it with the simulator's exit status.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# LINE FORMATS
INT = r"\d+"
BIT = r"[01]"
HEX6 = r"[0-9a-f]{6}"
HEX8 = r"[0-9a-f]{8}"
NAME = r"[A-Za-z0-9_\-]+"
CAUSE = r"reset|last|restart|none"
OPEN = r"-|\d+:\d+(?:,\d+:\d+)*"
ADDRESSES = r"-|[0-9a-f]{2}(?:,[0-9a-f]{2})*"

FIELDS = {
    "RUN": [("test", NAME), ("append", NAME), ("seed", INT)],
    "WRITE": [("cycle", INT), ("value", HEX8), ("accepted", BIT), ("packet", INT), ("index", INT),
              ("pulses_left", INT), ("dwell_start", BIT), ("next_pulse_last", BIT), ("taken", INT),
              ("length", INT), ("cause", CAUSE), ("last_gate", INT), ("scans_open", INT), ("tvalid", BIT),
              ("tready", BIT), ("ready_low", INT), ("pulses_left_after", INT)],
    "HEADER": [("cycle", INT), ("dwell_start", BIT), ("pulse", INT), ("cause", CAUSE), ("last_gate", INT),
               ("open", OPEN), ("open_last", INT), ("first", BIT), ("d", HEX6), ("d0", HEX6)],
    "PACKET": [("cycle", INT), ("packet", INT), ("writes", INT), ("restarts", INT), ("addresses", ADDRESSES),
               ("end", r"tlast|cut|reset")],
    "STEER": [("cycle", INT), ("held", INT), ("scans_open", INT)],
    "ENTRY": [("cycle", INT), ("gate", INT), ("words", INT), ("words_last", INT)],
    "RESET": [("cycle", INT), ("kind", r"core|input"), ("waiting", BIT), ("packet_open", BIT),
              ("packet_restarts", INT), ("input_open", BIT), ("input_type", INT), ("input_restarts", INT)],
    "END": [("writes", INT), ("restarts", INT), ("headers", INT), ("resets", INT), ("steers", INT),
            ("packets", INT), ("open", OPEN), ("open_last", INT)],
}
PATTERNS = {kind: re.compile("RSTATE " + kind + "".join(f" {key}=({pattern})" for key, pattern in fields) + "$")
            for kind, fields in FIELDS.items()}
TEXT_FIELDS = {"test", "append", "value", "cause", "open", "addresses", "end", "kind", "d", "d0"}
TYPE_CONFIGURATION = 2

# AIMED STATES
STATES = [
    ("a", "restart after pulse 0: dwell_start 0, one header taken"),
    ("b", "restart in mid-dwell: dwell_start 0, two or more taken, next_pulse_last 0"),
    ("c", "restart at next_pulse_last 1, then a steering write before the next header"),
    ("d", "restart after the last pulse's header: dwell_start 1, count cleared by that header"),
    ("e", "restart in a dwell while scans_open > 0, m_axis_tvalid 1 and m_axis_tready 0"),
    ("f", "second restart with no header since the first: dwell_start 1, cleared by a restart"),
    ("g-00000000", "value 0 in a dwell: restart 0, pulses_left kept"),
    ("g-00000002", "value 2 in a dwell: restart 0, pulses_left kept"),
    ("g-00000003", "value 3: restart 1, pulses_left cleared"),
    ("g-80000001", "value 0x80000001: restart 1, pulses_left cleared"),
    ("g-ffffffff", "value 0xFFFFFFFF: restart 1, pulses_left cleared"),
    ("h", "restart in a configuration packet that also writes another address"),
    ("i-core", "restart, then a core reset alone before the next header"),
    ("i-input", "restart, then an input reset alone before the next header"),
    ("i-both", "restart, then both resets before the next header"),
    ("i-packet", "input reset while the restart's configuration packet is open"),
    ("j-1", "restart in a dwell at last_gate 0"),
    ("j-2", "restart in a dwell at last_gate 1"),
    ("j-48", "restart in a dwell at last_gate 47"),
    ("k-1", "pulse 0 after a restart, one gate: gate taken with non-last words open"),
    ("k-2", "pulse 0 after a restart, two gates: a gate taken with non-last words open"),
]
DESCRIPTIONS = dict(STATES)


def parse_run(key):
    fields = dict(item.split("=", 1) for item in key.split(","))
    return fields.get("test", ""), fields.get("append", "-"), int(fields.get("seed", "1"))


def read_log(path, problems):
    """The monitor's events, and every other line of the log."""
    events = []
    other = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("RSTATE"):
            other.append(line)
            continue
        words = line.split(" ")
        kind = words[1] if len(words) > 1 else ""
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            problems.append(f"{path.name}:{number}: line can't be parsed: {line[:100]}")
            continue
        event = {"type": kind, "line": number}
        for (key, _), value in zip(FIELDS[kind], match.groups()):
            event[key] = value if key in TEXT_FIELDS else int(value)
        events.append(event)
    return events, other


def check_verdict(path, other, problems):
    code_file = path.with_suffix(".code")
    if not code_file.is_file():
        problems.append(f"{path.name}: no exit status in {code_file.name}")
    elif code_file.read_text().strip() != "0":
        problems.append(f"{path.name}: the simulator exited with {code_file.read_text().strip()}")

    # Verilator's own report follows $finish, so the verdict is the last line before it
    lines = []
    for line in other:
        if re.match(r"- .*Verilog \$finish|- S i m u l a t i o n", line):
            break
        if line.strip() and not line.startswith("FIGURE "):
            lines.append(line)
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"{path.name}: the run does not end in BENCH PASS ({lines[-1] if lines else 'no output'})")
    for line in other:
        if re.search(r"BENCH FAIL|%Error|%Fatal", line):
            problems.append(f"{path.name}: {line.strip()[:160]}")
            break


def check_totals(path, key, events, problems):
    runs = [event for event in events if event["type"] == "RUN"]
    ends = [event for event in events if event["type"] == "END"]
    test, append, seed = parse_run(key)
    if len(runs) != 1 or (runs[0]["test"], runs[0]["append"], runs[0]["seed"]) != (test, append, seed):
        problems.append(f"{path.name}: no RUN line for test={test} append={append} seed={seed}")
    if len(ends) != 1:
        problems.append(f"{path.name}: no END line, so the log may be cut short")
        return
    end = ends[0]
    seen = defaultdict(int)
    for event in events:
        seen[event["type"]] += 1
    seen["restarts"] = sum(1 for event in events if event["type"] == "WRITE" and event["accepted"])
    for name, kind in (("writes", "WRITE"), ("restarts", "restarts"), ("headers", "HEADER"), ("resets", "RESET"),
                       ("steers", "STEER"), ("packets", "PACKET")):
        if end[name] != seen[kind]:
            problems.append(f"{path.name}: END gives {name}={end[name]}, the log has {seen[kind]}")

    # The open-word count of state k holds only if the engine wrote every word it took
    if end["open"] != "-" or end["open_last"] != 0:
        problems.append(f"{path.name}: engine words still open at the end ({end['open']}, {end['open_last']} last)")


def timeline(events):
    """Events with a cycle, in cycle order. Lines print up to two cycles late, so the log order
    is not the event order."""
    return sorted((event for event in events if "cycle" in event), key=lambda event: event["cycle"])


def check_headers(run, ordered, problems):
    for event in ordered:
        if event["type"] != "HEADER":
            continue
        where = f"{run} cycle {event['cycle']}"
        if event["first"] != event["dwell_start"]:
            problems.append(f"{where}: header with dwell_start {event['dwell_start']} gave pulse_first {event['first']}")
        if event["dwell_start"] and event["d"] != event["d0"]:
            problems.append(f"{where}: pulse 0 has d {event['d']}, d_0 from delta and lambda is {event['d0']}")


def check_writes(run, ordered, reached, pulse0, problems):
    """Each restart-address write: its decode, the count it leaves, the next header and its states."""
    packets = {event["packet"]: event for event in ordered if event["type"] == "PACKET"}
    for position, event in enumerate(ordered):
        if event["type"] != "WRITE":
            continue
        where = f"{run} cycle {event['cycle']}"
        value = int(event["value"], 16)
        changes = not event["dwell_start"]

        # At the write
        if event["accepted"] != value & 1:
            problems.append(f"{where}: value {event['value']} gave restart {event['accepted']}")
        if event["accepted"] and event["pulses_left_after"] != 0:
            problems.append(f"{where}: the restart left pulses_left {event['pulses_left_after']}")
        if not event["accepted"] and event["pulses_left_after"] != event["pulses_left"]:
            problems.append(f"{where}: ignored value {event['value']} moved pulses_left "
                            f"from {event['pulses_left']} to {event['pulses_left_after']}")
        if changes and event["pulses_left"] != event["length"] - event["taken"]:
            problems.append(f"{where}: the monitor counts {event['taken']} of {event['length']} pulses "
                            f"and pulses_left is {event['pulses_left']}")

        # Up to the next header
        following = []
        header = None
        for later in ordered[position + 1:]:
            if later["type"] == "HEADER":
                header = later
                break
            following.append(later)
        restarted = any(later["type"] == "WRITE" and later["accepted"] for later in following)
        core_reset = any(later["type"] == "RESET" and later["kind"] == "core" for later in following)

        if not event["accepted"]:
            name = f"g-{event['value']}"
            if changes and name in ("g-00000000", "g-00000002"):
                reached[name][run] += 1
            if changes and header is not None and not restarted and not core_reset \
                    and (header["dwell_start"] or header["pulse"] != event["taken"]):
                problems.append(f"{where}: after ignored value {event['value']} the next header is pulse "
                                f"{header['pulse']}, not {event['taken']}")
            continue

        if header is None:
            problems.append(f"{where}: no pulse header follows the restart, so its pulse 0 is unchecked")
        elif not header["dwell_start"]:
            problems.append(f"{where}: the header at cycle {header['cycle']} after the restart is pulse "
                            f"{header['pulse']}, not pulse 0")
        elif changes:
            pulse0.append(f"{run}: restart at cycle {event['cycle']} after {event['taken']} of "
                          f"{event['length']} pulses; header at cycle {header['cycle']} is pulse 0, "
                          f"pulse_first {header['first']}, d {header['d']} = d_0 {header['d0']}")

        # States of the restart
        states = []
        if changes and event["taken"] == 1:
            states.append("a")
        if changes and event["taken"] >= 2 and not event["next_pulse_last"]:
            states.append("b")
        if changes and event["next_pulse_last"] and any(later["type"] == "STEER" for later in following):
            states.append("c")
        if event["dwell_start"] and event["cause"] == "last":
            states.append("d")
        if changes and event["scans_open"] and event["tvalid"] and not event["tready"]:
            states.append("e")
        if event["dwell_start"] and event["cause"] == "restart":
            states.append("f")
        if value & ~1:
            states.append(f"g-{event['value']}")
        packet = packets.get(event["packet"])
        if packet and any(address != "08" for address in packet["addresses"].split(",")):
            states.append("h")
        if changes:
            states += {0: ["j-1"], 1: ["j-2"], 47: ["j-48"]}.get(event["last_gate"], [])
        for state in states:
            if state in reached:
                reached[state][run] += 1


def count_resets(run, ordered, reached):
    """Restarts followed by resets before the next header, and input resets inside a restart's packet."""
    waiting = False
    kinds = set()
    for event in ordered + [{"type": "HEADER"}]:
        if event["type"] == "RESET" and event["kind"] == "input":
            if (event["input_open"] and event["input_type"] == TYPE_CONFIGURATION and event["input_restarts"]) \
                    or (event["packet_open"] and event["packet_restarts"]):
                reached["i-packet"][run] += 1
        if event["type"] == "HEADER" or (event["type"] == "WRITE" and event["accepted"]):
            if waiting and kinds:
                reached["i-both" if len(kinds) == 2 else f"i-{min(kinds)}"][run] += 1
            waiting = event["type"] == "WRITE"
            kinds = set()
        elif event["type"] == "RESET" and waiting:
            kinds.add(event["kind"])


def count_entries(run, ordered, reached, words):
    """Gates of a pulse 0 behind a restart that the engine took with non-last words of theirs open."""
    gates = None
    for event in ordered:
        if event["type"] == "HEADER":
            gates = event["last_gate"] + 1 if event["dwell_start"] and event["cause"] == "restart" else None
        if event["type"] == "ENTRY" and gates in (1, 2) and event["words"]:
            reached[f"k-{gates}"][run] += 1
            words[f"k-{gates}"][run].append(event["words"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("runs", nargs="+", help="run keys, test=NAME[,seed=N],append=NAME")
    args = parser.parse_args()

    problems = []
    reached = {state: defaultdict(int) for state, _ in STATES}
    words = {"k-1": defaultdict(list), "k-2": defaultdict(list)}
    pulse0 = []
    for key in args.runs:
        path = args.logs / f"{key}.log"
        run = parse_run(key)[1]
        if not path.is_file():
            problems.append(f"{path}: no log of run {key}")
            continue
        events, other = read_log(path, problems)
        check_verdict(path, other, problems)
        check_totals(path, key, events, problems)
        ordered = timeline(events)
        check_headers(run, ordered, problems)
        check_writes(run, ordered, reached, pulse0, problems)
        count_resets(run, ordered, reached)
        count_entries(run, ordered, reached, words)

    # TABLE
    print(f"{'state':<11} {'reached':>7}  {'in runs':<50} aimed at")
    for state, text in STATES:
        total = sum(reached[state].values())
        runs = ", ".join(f"{run} {count}" for run, count in reached[state].items() if count) or "-"
        print(f"{state:<11} {total:>7}  {runs:<50} {text}")
    for state, by_run in words.items():
        for run, counts in by_run.items():
            print(f"{state} open words when taken, {run}: {', '.join(map(str, counts))}")
    print()
    for line in pulse0:
        print(f"PULSE0 {line}")
    print()

    problems += [f"state {state} not reached ({DESCRIPTIONS[state]})" for state, _ in STATES
                 if not sum(reached[state].values())]
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"RESTART STATES FAIL: {len(problems)} problems")
        return 1
    print("RESTART STATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

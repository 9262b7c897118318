#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit cells that a netlist uses, written from their Liberty functions."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from area_report import Refused, parse_liberty  # noqa: E402

# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'&*|+^])")


def tokens_of(text, where):
    position, tokens = 0, []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Refused(f"{where}: cannot read '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def verilog_of(text, where):
    """A Liberty function as a Verilog expression. Precedence from high to low:
    ! and ', then ^, then & * or juxtaposition, then | +."""
    tokens = tokens_of(text, where)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = peek()
        if token == "!":
            take()
            return f"(~{operand()})"
        if token == "(":
            take()
            inner = either()
            if take() != ")":
                raise Refused(f"{where}: unbalanced '{text}'")
            value = f"({inner})"
        elif token is None or token in ")&*|+^'":
            raise Refused(f"{where}: cannot read '{text}'")
        else:
            token = take()
            value = {"0": "1'b0", "1": "1'b1"}.get(token, token)
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ")|+":
            if peek() in "&*":
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(tokens):
        raise Refused(f"{where}: cannot read '{text}'")
    return result


def edge_of(text, where):
    """An edge or level control of one pin: (pin, active high)."""
    match = re.fullmatch(r"\s*(!)?\s*([A-Za-z_]\w*)\s*(')?\s*", text)
    if not match:
        raise Refused(f"{where}: control '{text}' is not a single pin")
    return match.group(2), not (match.group(1) or match.group(3))


# MODELS
def model_of(name, attributes, children):
    pins, functions, states, internal = [], {}, [], set()
    gate = {}
    for kind, arguments, group_attributes, group_children in children:
        if kind == "pin":
            direction = group_attributes.get("direction")
            if direction == "internal":
                internal.add(arguments[0])
                continue
            if direction not in ("input", "output"):
                raise Refused(f"{name}: pin {arguments[0]} has direction {direction}")
            pins.append((arguments[0], direction))
            if direction == "output" and "function" in group_attributes:
                functions[arguments[0]] = group_attributes["function"]
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if group_attributes.get(role) == "true":
                    gate[role] = arguments[0]
        elif kind == "bus":
            raise Refused(f"{name}: bus pins are not modelled")
        elif kind in ("ff", "latch"):
            states.append((kind, arguments, group_attributes))

    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, direction in pins:
        lines.append(f"  {direction} {pin};")

    # FLOPS AND LATCHES
    for kind, (state, inverted), group in states:
        where = f"{name}: {kind}"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverted} = ~{state};")
        clear = edge_of(group["clear"], where) if "clear" in group else None
        preset = edge_of(group["preset"], where) if "preset" in group else None
        if kind == "ff":
            clock, rising = edge_of(group["clocked_on"], where)
            events = [f"{'posedge' if rising else 'negedge'} {clock}"]
            for control in (clear, preset):
                if control:
                    events.append(f"{'posedge' if control[1] else 'negedge'} {control[0]}")
            lines.append(f"  always @({' or '.join(events)})")
            assign = "<="
            value = verilog_of(group["next_state"], where)
        else:
            lines.append("  always_latch")
            assign = "="
            value = None
        branches = []
        if clear:
            branches.append((f"{'' if clear[1] else '!'}{clear[0]}", "1'b0"))
        if preset:
            branches.append((f"{'' if preset[1] else '!'}{preset[0]}", "1'b1"))
        if kind == "latch":
            branches.append((verilog_of(group["enable"], where), verilog_of(group["data_in"], where)))
        for index, (condition, result) in enumerate(branches):
            lines.append(f"    {'if' if index == 0 else 'else if'} ({condition}) {state} {assign} {result};")
        if value is not None:
            lines.append(f"    {'else ' if branches else ''}{state} {assign} {value};")

    # INTEGRATED CLOCK GATES
    style = attributes.get("clock_gating_integrated_cell")
    if style:
        if not style.startswith("latch_posedge") or not {"clock_gate_clock_pin", "clock_gate_enable_pin",
                                                          "clock_gate_out_pin"} <= set(gate):
            raise Refused(f"{name}: clock gate style {style} is not modelled")
        clock, enable = gate["clock_gate_clock_pin"], gate["clock_gate_enable_pin"]
        test = gate.get("clock_gate_test_pin")
        held = f"({enable} | {test})" if test else enable
        lines.append("  reg enabled;")
        lines.append("  always_latch")
        lines.append(f"    if (!{clock}) enabled = {held};")
        lines.append(f"  assign {gate['clock_gate_out_pin']} = {clock} & enabled;")

    # OUTPUTS
    for pin, direction in pins:
        if direction != "output" or pin == gate.get("clock_gate_out_pin"):
            continue
        if pin not in functions:
            raise Refused(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_of(functions[pin], f'{name}: {pin}')};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*(sg13g2_\w+)\s", text, flags=re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        wanted = used_cells(args.netlist)
        libraries = parse_liberty(args.liberty)
        if not libraries or libraries[0][0] != "library":
            raise Refused(f"{args.liberty}: no library group")
        models = {}
        for kind, arguments, attributes, children in libraries[0][3]:
            if kind == "cell" and arguments[0] in wanted:
                models[arguments[0]] = model_of(arguments[0], attributes, children)
        missing = sorted(wanted - set(models))
        if missing:
            raise Refused(f"{args.liberty} lacks {', '.join(missing)}")
    except (Refused, OSError) as error:
        print(f"FAIL liberty_models: {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"liberty_models: {len(models)} cells from {args.liberty} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

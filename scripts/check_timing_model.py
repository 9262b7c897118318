#!/usr/bin/env python3
"""Holds the block's Liberty model to the block's own port timing."""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# LIBERTY
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', re.M)


def model_pins(text):
    """(name, direction) of every input and output pin of the model's cell."""
    pins = []
    for match in PIN.finditer(text):
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", text[match.end():match.end() + 400])
        if direction and direction.group(1) in ("input", "output"):
            pins.append((match.group(1), direction.group(1)))
    if not pins:
        raise Unreadable("the model has no input or output pin")
    return pins


def write_wrapper(lib, out, top):
    text = lib.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M)
    if not cell:
        raise Unreadable(f"{lib}: no cell")
    buses = {}
    scalars = []
    for name, direction in model_pins(text):
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        else:
            scalars.append((name, direction))
    ports = [name for name, _ in scalars] + list(buses)
    lines = [f"module {top} ({', '.join(ports)});"]
    for name, direction in scalars:
        lines.append(f"  {direction} {name};")
    for name, (direction, bits) in buses.items():
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {cell.group(1)} u_block ({connections});")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")
    print(f"wrapper: {out} holds {cell.group(1)} with {len(scalars)} pins and {len(buses)} buses")


# FIGURES
def read_figures(path):
    figures = {}
    missing = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "MISSING" and len(fields) == 2:
            missing.append(fields[1])
        elif fields[0] == "FIGURE" and len(fields) == 6:
            figures[tuple(fields[1:5])] = float(fields[5])
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
    return figures, missing


def compare(args):
    block, block_missing = read_figures(args.block)
    model, model_missing = read_figures(args.model)
    failures = []
    for name in block_missing:
        failures.append(f"{name} is not a port of the block")
    for name in model_missing:
        failures.append(f"{name} is not a pin of the model")
    if not block:
        failures.append(f"{args.block} holds no figure")

    print(f"{'port':18} {'figure':20} {'clock':9} {'edge':5} {'block (ns)':>10} {'model (ns)':>10} {'error':>8}")
    for key in sorted(set(block) | set(model)):
        port, kind, clock, edge = key
        if key not in model:
            failures.append(f"{port} {kind} against {clock} ({edge}): the model has no arc, the block {block[key]:.4f} ns")
            continue
        if key not in block:
            failures.append(f"{port} {kind} against {clock} ({edge}): the block has no path, the model {model[key]:.4f} ns")
            continue
        error = model[key] - block[key]
        bound = max(args.tolerance * abs(block[key]), args.floor)
        mark = "" if abs(error) <= bound else "  FAIL"
        print(f"{port:18} {kind:20} {clock:9} {edge:5} {block[key]:10.4f} {model[key]:10.4f} {error:+8.4f}{mark}")
        if mark:
            failures.append(f"{port} {kind} against {clock} ({edge}): model {model[key]:.4f} ns, block {block[key]:.4f} ns, "
                            f"off by {error:+.4f} ns, more than {bound:.4f}")

    ports = {key[0] for key in block}
    for name in args.ports:
        if name not in ports:
            failures.append(f"{name}: no figure was measured on the block")
    for failure in failures:
        print(f"FAIL model {args.corner}: {failure}")
    if failures:
        print(f"FAIL model {args.corner}: {len(failures)} of {len(set(block) | set(model))} figures differ or are missing")
        return 1
    print(f"CHECK model {args.corner}: {len(block)} figures of {len(ports)} ports within "
          f"{100 * args.tolerance:g} % (at least {1000 * args.floor:g} ps)")
    return 0


# DELIBERATE CHANGE
def alter(args):
    text = args.lib.read_text()
    pin = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text, re.M)
    if not pin:
        raise Unreadable(f"{args.lib}: no pin {args.pin}")
    arc = re.compile(r'timing\s*\(\s*\)\s*\{[^{}]*?related_pin\s*:\s*"?%s"?\s*;[^{}]*?timing_type\s*:\s*%s\s*;'
                     % (re.escape(args.clock), re.escape(args.timing_type)))
    following = PIN.search(text, pin.end())
    limit = following.start() if following else len(text)

    def scale(values):
        numbers = [f"{float(number) * args.scale:.5f}" for number in values.group(2).split(",")]
        return f'{values.group(1)}{",".join(numbers)}"'

    # Every group of the arc, early and late, up to where its braces close
    pieces = []
    position = 0
    for start in arc.finditer(text, pin.end(), limit):
        depth = 0
        for index in range(start.start(), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0 and text[index] == "}":
                end = index + 1
                break
        else:
            raise Unreadable(f"{args.lib}: the arc of {args.pin} does not close")
        group = re.sub(r'((?:values\s*\(|,)\s*\\?\s*")([-\d.eE,]+)"', scale, text[start.start():end])
        pieces.extend([text[position:start.start()], group])
        position = end
    if not pieces:
        raise Unreadable(f"{args.lib}: pin {args.pin} has no {args.timing_type} arc against {args.clock}")
    pieces.append(text[position:])
    args.out.write_text("".join(pieces))
    print(f"alter: {args.out} holds the {args.timing_type} arc of {args.pin} against {args.clock} "
          f"times {args.scale}, in {len(pieces) // 2} groups")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a Verilog top that holds the model as one instance")
    wrapper.add_argument("--lib", required=True, type=Path)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True, type=Path)

    check = commands.add_parser("compare", help="port figures of the model against those of the block")
    check.add_argument("--block", required=True, type=Path)
    check.add_argument("--model", required=True, type=Path)
    check.add_argument("--corner", required=True)
    check.add_argument("--ports", nargs="+", required=True)
    check.add_argument("--tolerance", type=float, default=0.02, help="share of the block's figure")
    check.add_argument("--floor", type=float, default=0.001, help="ns, for figures near zero")

    change = commands.add_parser("alter", help="a copy of the model with the tables of one arc scaled")
    change.add_argument("--lib", required=True, type=Path)
    change.add_argument("--pin", required=True)
    change.add_argument("--clock", required=True)
    change.add_argument("--timing-type", required=True)
    change.add_argument("--scale", type=float, required=True)
    change.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.lib, args.out, args.top)
            return 0
        if args.command == "compare":
            return compare(args)
        return alter(args)
    except (OSError, Unreadable) as error:
        print(f"FAIL model: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

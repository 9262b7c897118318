#!/usr/bin/env python3
"""Applies the SDC's timing derates to the delay arcs of the block's Liberty model.

The timer writes setup and hold arcs with the derates in them, but clock-to-output
and clock tree arcs without them. Early tables stand in the groups with an
sdf_cond; they take the early derate, the others the late one.
"""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "max_clock_tree_path", "min_clock_tree_path"}


def read_derates(path):
    """Early and late derates that cover cell and net delays of the whole design."""
    derates = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = {word for word in words[1:] if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        if (len(values) != 1 or not re.fullmatch(r"\d+(\.\d*)?", values[0])
                or not {"-cell_delay", "-net_delay"} <= flags or len(flags & {"-early", "-late"}) != 1):
            raise Unreadable(f"{path}: '{line.strip()}' is not a derate of every cell and net delay")
        derates["early" if "-early" in flags else "late"] = float(values[0])
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path}: no early and late derate")
    return derates


def closing(text, start):
    """Position after the brace that closes the group opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("a timing group does not close")


def scale_group(group, factor):
    def scale_values(match):
        numbers = [f"{float(number) * factor:.5f}" for number in match.group(2).split(",")]
        return f'{match.group(1)}{",".join(numbers)}"'

    def scale_table(match):
        return re.sub(r'((?:values\s*\(|,)\s*\\?\s*")([-\d.eE,]+)"', scale_values, match.group(0))

    return re.sub(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*\}", scale_table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="the SDC that the model was written from")
    parser.add_argument("--header", required=True, help="text of the first comment line")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        derates = read_derates(args.sdc)
        text = args.lib.read_text()
        first, _, body = text.partition("\n")
        if not re.fullmatch(r"/\* generated-by: .* \*/", first):
            raise Unreadable(f"{args.lib}: the first line is not the timer's own comment")
        if EARLY_NOTE not in body:
            raise Unreadable(f"{args.lib}: no note that early times stand in the groups with an sdf_cond")

        pieces = []
        counts = {"early": 0, "late": 0}
        position = 0
        for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            if match.start() < position:
                continue
            end = closing(body, match.start())
            group = body[match.start():end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if kind and kind.group(1) in DELAY_TYPES:
                side = "early" if "sdf_cond" in group or kind.group(1) == "min_clock_tree_path" else "late"
                pieces.append(body[position:match.start()])
                pieces.append(scale_group(group, derates[side]))
                position = end
                counts[side] += 1
        pieces.append(body[position:])
        if counts["late"] == 0:
            raise Unreadable(f"{args.lib}: no delay arc")
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL derates: {error}")
        return 1

    args.out.write_text(f"/* {args.header} */\n" + "".join(pieces))
    print(f"derates: {counts['late']} late delay groups times {derates['late']}, "
          f"{counts['early']} early ones times {derates['early']}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

LISTED = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
NAMES_WITHDRAWN = re.compile(rb"1024x64", re.IGNORECASE)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "task", "endtask", "initial", "always", "generate", "endgenerate", "genvar", "integer", "real"}
MACRO_SHAPE = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+_c\d\w*$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class Unreadable(Exception):
    pass


def read(path):
    try:
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
        return data.decode("utf-8")
    except (OSError, EOFError, gzip.BadGzipFile, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from error


def kit_misses(platform):
    """The kit must name the withdrawn shape nowhere, and must define macros of the listed shapes only."""
    if not (platform / "config.mk").is_file():
        raise Unreadable(f"{platform}: no platform here (config.mk is missing)")
    misses = []
    for path in sorted(platform.parent.rglob("*")):
        if NAMES_WITHDRAWN.search(path.name.encode()):
            misses.append(f"{path}: its file name names {WITHDRAWN}")
        if path.is_file() and not path.is_symlink():
            try:
                data = path.read_bytes()
            except OSError as error:
                raise Unreadable(f"{path}: {error}") from error
            if NAMES_WITHDRAWN.search(data):
                misses.append(f"{path}: names {WITHDRAWN}")
    defined = Counter()
    for lef in sorted((platform / "lef").glob("*.lef")):
        for name, kind in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*CLASS\s+(\w+)", read(lef), re.M | re.S):
            if kind == "BLOCK":
                defined[name] += 1
    for name in sorted(set(defined) - set(LISTED)):
        misses.append(f"{platform}/lef: offers the macro {name}, which is not a listed shape")
    for name in sorted(set(LISTED) - set(defined)):
        misses.append(f"{platform}/lef: lacks the listed shape {name}")
    return misses


def standard_cells(platform):
    lef = platform / "lef" / "sg13g2_stdcell.lef"
    names = set(re.findall(r"^\s*MACRO\s+(\S+)", read(lef), re.M))
    if not names:
        raise Unreadable(f"{lef}: no MACRO found")
    return names


def netlist_masters(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(rf"\bmodule\s+({IDENTIFIER})", text))
    if not modules:
        raise Unreadable(f"{path}: no module found")
    masters = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match[1] not in KEYWORDS and match[1] != "module":
            masters.append((match[1].lstrip("\\"), match[2]))
    return masters, {name.lstrip("\\") for name in modules}


def def_masters(text, path):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)]
    if len(masters) != int(section[1]):
        raise Unreadable(f"{path}: COMPONENTS declares {section[1]} but {len(masters)} were read")
    return masters, set()


def gds_masters(path):
    """Every instance in the layout below its top cell, as (master, place)."""
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    masters = []
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            masters.append((instance.cell.name, f"{cell.name}/{instance.cell.name}"))
    return masters, {cell.name for cell in layout.each_cell() if not MACRO_SHAPE.match(cell.name)}


def design_misses(path, cells):
    if path.suffix in (".gds", ".gds2"):
        masters, modules = gds_masters(path)
        if not masters:
            raise Unreadable(f"{path}: no instance found")
        return shape_misses(path, masters, cells, modules)
    text = read(path)
    is_def = ".def" in path.suffixes
    masters, modules = def_masters(text, path) if is_def else netlist_masters(text, path)
    if not masters:
        raise Unreadable(f"{path}: no instance found")
    return shape_misses(path, masters, cells, modules)


def shape_misses(path, masters, cells, modules):
    misses, macros = [], Counter()
    for master, name in masters:
        if master in cells or master in modules:
            continue
        macros[master] += 1
        if master not in LISTED:
            misses.append(f"{path}: {name} is a {master}, which is not a listed shape")
    summary = ", ".join(f"{count} x {master}" for master, count in sorted(macros.items())) or "no macro"
    print(f"check_kit: {path}: {len(masters)} instances, {summary}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Holds the reduced kit and a netlist or DEF to the listed memory shapes.")
    parser.add_argument("--kit", default="build/kit/ihp-sg13g2", type=Path, help="the reduced platform")
    parser.add_argument("designs", nargs="*", type=Path, help="netlists (.v), DEF files, plain or .gz, or GDS")
    args = parser.parse_args()

    try:
        misses = kit_misses(args.kit)
        cells = standard_cells(args.kit)
        for path in args.designs:
            misses += design_misses(path, cells)
    except Unreadable as error:
        print(f"check_kit: FAIL, cannot read {error}", file=sys.stderr)
        sys.exit(2)
    for miss in misses:
        print(f"check_kit: {miss}", file=sys.stderr)
    if misses:
        print(f"check_kit: FAIL, {len(misses)} misses", file=sys.stderr)
        sys.exit(1)
    print(f"check_kit: PASS, {', '.join(LISTED)} only, in the kit and in {len(args.designs)} designs")


if __name__ == "__main__":
    main()

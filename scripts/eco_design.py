#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import sys
from pathlib import Path

CASES = Path("tests/cases")


def moved(value, source):
    """A path of the copy, as seen from the project's root."""
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    return str(source / value) if value else value


def case_folder(name, source):
    """The case name that the bench, which reads tests/cases/NAME from the root, needs for a case of the copy.

    A case that release 2.2 has too must be the same in the copy, and keeps its name, since
    the bench picks some figures by name. A new case is reached by a path up from tests/cases.
    """
    frozen, patched = CASES / name, source / CASES / name
    if not patched.is_dir():
        raise ValueError(f"the copy has no case {name} under {source / CASES}")
    if frozen.is_dir():
        files = sorted({path.name for folder in (frozen, patched) for path in folder.iterdir()})
        _, differ, errors = filecmp.cmpfiles(frozen, patched, files, shallow=False)
        if differ or errors:
            raise ValueError(f"case {name} differs between {frozen} and {patched} ({', '.join(differ + errors)})")
        return name
    return os.path.relpath(patched, CASES)


def run_words(entry, source):
    words = []
    for word in entry.split():
        key, equals, value = word.partition("=")
        if key in ("+test", "+append") and equals:
            word = f"{key}={case_folder(value, source)}"
        words.append(word)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Write the design file of the patched copy, with paths from the project's root.")
    parser.add_argument("--source", type=Path, required=True, help="the patched copy, relative to the root")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    source = arguments.source

    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    try:
        design["files"] = moved(design["files"], source)
        design["inc"] = moved(design.get("inc") or [], source)
        design["model"] = moved(design["model"], source)
        bench["files"] = moved(bench["files"], source)
        bench["inc"] = moved(bench.get("inc") or [], source)
        bench["data"] = moved(bench["data"], source)
        bench["plusargs"] = [run_words(entry, source) for entry in bench["plusargs"]]
    except ValueError as error:
        print(f"FAIL eco-design: {error}")
        return 1

    missing = [name for name in design["files"] + bench["files"] + [design["model"], design["spec"]] if not Path(name).is_file()]
    if missing:
        print(f"FAIL eco-design: missing {', '.join(missing)}")
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    new = [entry for entry in bench["plusargs"] if "/" in entry]
    print(f"eco-design: {arguments.out} names {len(design['files'])} sources of {source}, {len(new)} runs reach new cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())

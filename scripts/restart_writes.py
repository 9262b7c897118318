#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OP_BEAT = 0x0
TYPE_CONFIGURATION = 2
ADDRESS_RESTART = 0x08
WORD = re.compile(r"^[0-9A-Fa-f]{19}$")


def stimulus_files(paths):
    """Every stimulus.hex under the given case folders, or the files themselves."""
    files = []
    for path in paths:
        if path.is_dir():
            files += sorted(path.glob("*/stimulus.hex")) or sorted(path.glob("stimulus.hex"))
        else:
            files.append(path)
    return files


def configuration_writes(path):
    """(line, address, value) of every beat that the parser could take as a configuration write.

    A header is any beat that follows a beat with tlast, and the first beat of the file. The
    parser sees fewer headers than that after a reset, never more, so no write is missed.
    """
    writes = []
    packets = 0
    at_header = True
    in_configuration = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not WORD.match(line):
            raise ValueError(f"{path}:{number}: not a stimulus word: {line!r}")
        op = int(line[0], 16)
        last = int(line[2], 16) & 1
        data = int(line[3:], 16)
        if op != OP_BEAT:
            continue
        if at_header:
            in_configuration = (data >> 60) == TYPE_CONFIGURATION
            packets += in_configuration
        elif in_configuration:
            writes.append((number, (data >> 56) & 0xFF, data & 0xFFFFFFFF))
        at_header = bool(last)
    return packets, writes


def main():
    parser = argparse.ArgumentParser(description="Fail if a case writes the dwell_restart address.")
    parser.add_argument("paths", nargs="+", type=Path, help="case folders, or folders of them, or stimulus files")
    arguments = parser.parse_args()

    files = stimulus_files(arguments.paths)
    if not files:
        print("restart-writes: FAIL no stimulus file found")
        return 1

    failed = False
    for path in files:
        try:
            packets, writes = configuration_writes(path)
        except (OSError, ValueError) as error:
            print(f"restart-writes: FAIL {error}")
            failed = True
            continue
        if not writes:
            print(f"restart-writes: FAIL {path} has no configuration write, so its packets were not found")
            failed = True
            continue
        counts = Counter(address for _, address, _ in writes)
        summary = ", ".join(f"0x{address:02X} x {count}" for address, count in sorted(counts.items()))
        print(f"{path}: {packets} configuration packets, {len(writes)} writes ({summary})")
        for number, address, value in writes:
            if address == ADDRESS_RESTART:
                print(f"restart-writes: FAIL {path}:{number} writes 0x{value:08X} to dwell_restart (0x08)")
                failed = True

    if failed:
        return 1
    print(f"restart-writes: none of {len(files)} cases writes dwell_restart (0x08)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

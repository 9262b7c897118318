#!/usr/bin/env python3

import argparse
import re
import sys


def strip_ports(text, top, ports):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]

    body_start = header.index(");", start.end()) + 2
    body = header[body_start:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return header[:body_start] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()

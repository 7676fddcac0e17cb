#!/usr/bin/env python3
"""Copies a flat netlist with one output port turned into an internal wire."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header_end = text.index(");")
    header = text[:header_end]
    ports = [word.strip() for word in header[header.index("(") + 1:].split(",")]
    if args.port not in ports:
        sys.exit(f"{args.netlist}: no port {args.port}")
    ports.remove(args.port)
    header = header[:header.index("(") + 1] + ",\n    ".join(ports)

    body = text[header_end:]
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(args.port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: no output declaration of {args.port}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(header + body)


if __name__ == "__main__":
    main()

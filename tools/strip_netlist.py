#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_netlist.py : netlist copy without scan outputs, for eqcheck
# ----------------------------------------------------------------------------
"""Copy a flat netlist, turning output ports into wires and dropping
physical-only cells, so that eqcheck compares it with a reference that lacks
those ports."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);", re.M | re.S)


def fail(message):
    print(f"strip_netlist: error: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.source}")

    ports = header.group(1)
    for port in args.remove_port:
        kept = [name for name in ports.split(",") if name.strip() != port]
        if len(kept) == len(ports.split(",")):
            fail(f"{args.top} has no port {port}")
        ports = ",".join(kept)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            fail(f"no single output declaration of {port}")
    text = text[: header.start(1)] + ports + text[header.end(1):]

    text, removed = PHYSICAL.subn("", text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"strip_netlist: {args.target}: removed ports {' '.join(args.remove_port) or 'none'}, "
          f"{removed} physical-only cells")


if __name__ == "__main__":
    main()

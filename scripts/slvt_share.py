#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : SLVT share of a netlist or DEF against the cap
# ----------------------------------------------------------------------------
"""SLVT share of the standard cells of a Verilog netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt_share: error: {message}", file=sys.stderr)
    sys.exit(2)


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("the DEF has no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} but {len(cells)} were read")
    return cells


def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"\bmodule\b", text):
        fail("no module in the netlist")
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a .def or a .v file")
    parser.add_argument("--cap", type=float, required=True, help="the block's SLVT share cap, 0 to 1")
    args = parser.parse_args()
    if not 0.0 <= args.cap <= 1.0:
        fail(f"--cap {args.cap} is no share between 0 and 1")

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    cells = def_cells(text) if args.design.endswith(".def") else verilog_cells(text)

    # Logic cells of the kit count; macros, taps, fill and decap don't
    by_vt = Counter()
    for cell in cells:
        match = VT_SUFFIX.search(cell)
        if match and not PHYSICAL.match(cell):
            by_vt[match.group(1)] += 1
    total = sum(by_vt.values())
    if total == 0:
        fail(f"no standard cell found in {args.design}")
    share = by_vt["SL"] / total
    counts = "  ".join(f"{vt} {by_vt[vt]}" for vt in ("L", "R", "SL", "SRAM"))
    print(f"slvt_share: {args.design}: {total} cells ({counts}), SLVT {100 * share:.1f}%")
    if share > args.cap:
        print(f"slvt_share: FAIL SLVT share {100 * share:.1f}% is over the cap of {100 * args.cap:.0f}%")
        sys.exit(1)
    print(f"slvt_share: PASS SLVT share is within the cap of {100 * args.cap:.0f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tech_setup.py : ASAP7 cell lists, layers, M7 bands, trimmed macro LEF
# ----------------------------------------------------------------------------
"""Technology set-up of a block from the installed ASAP7 platform."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter, OrderedDict

SUFFIX = {"L": "_ASAP7_75t_L", "R": "_ASAP7_75t_R", "SL": "_ASAP7_75t_SL",
          "SRAM": "_ASAP7_75t_SRAM"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIB_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
             "SEQ": "220123", "SIMPLE": "211120"}
LIB_VT = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Mapping Vts, and the Vt of the clock tree, hold, tie, tap and fill cells
MAP_VTS = ["R", "L"]
CLOCK_VT = "L"
PHYSICAL_VT = "R"

# Scan twins of the flip-flops that synthesis may map to
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Routing layers
MIN_SIGNAL_LAYER = "M2"
MAX_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = ["M8", "M9"]


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
def lib_path(platform, group, vt, corner):
    name = f"asap7sc7p5t_{group}_{LIB_VT[vt]}_{corner}_nldm_{LIB_DATES[group]}.lib"
    if group != "SEQ":
        name += ".gz"
    return os.path.join(platform, "lib", "NLDM", name)


def liberty_cells(path):
    text = read_text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)
    if not cells:
        fail(f"no cell found in {path}")
    return cells


def lef_macros(path):
    text = read_text(path)
    macros = OrderedDict()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", match.group(2), re.M)
        macros[match.group(1)] = kind.group(1) if kind else ""
    if not macros:
        fail(f"no MACRO found in {path}")
    return macros


def platform_bars(platform):
    """DONT_USE_CELLS patterns of the platform's config.mk."""
    text = read_text(os.path.join(platform, "config.mk"))
    patterns = []
    for match in re.finditer(r"^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$", text, re.M):
        if match.group(1) == "=":
            patterns = []
        patterns += match.group(2).split()
    if not patterns:
        fail("config.mk sets no DONT_USE_CELLS")
    return patterns


def m7_tracks(platform):
    """M7 pitch and width from the technology LEF, offset from make_tracks.tcl."""
    tech = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    layer = re.search(r"^LAYER M7\b(.*?)^END M7", tech, re.M | re.S)
    if not layer:
        fail("technology LEF has no layer M7")
    body = layer.group(1)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    if not (pitch and width and direction):
        fail("M7 in the technology LEF lacks PITCH, WIDTH or DIRECTION")
    if direction.group(1) != "VERTICAL":
        fail("M7 is not vertical in the technology LEF")
    tracks = read_text(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    line = re.search(r"make_tracks\s+M7\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)", tracks)
    if not line:
        fail("make_tracks.tcl has no M7 tracks")
    if abs(float(line.group(2)) - float(pitch.group(1))) > 1e-9:
        fail("M7 pitch differs between the technology LEF and make_tracks.tcl")
    return float(pitch.group(1)), float(width.group(1)), float(line.group(1))


# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------
def base_name(cell):
    for suffix in SUFFIX.values():
        if cell.endswith(suffix):
            return cell[: -len(suffix)]
    return None


def barred(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def logic_cell(base):
    """Cells that synthesis may map to, by their base name."""
    physical = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
    clock_only = ("ICG", "CKINVDC")
    if base.startswith(physical + clock_only):
        return False
    # Flops with a scan twin only, but for the asynchronous clear that the
    # reset synchronizers need: no scan flop has one, and those four flops
    # stay out of the scan chains
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return base in SCAN_TWIN or base == "DFFASRHQNx1"
    return True


def build_lists(platform):
    bars = platform_bars(platform)
    kit = {}
    for vt in SUFFIX:
        kit[vt] = []
        for group in LIB_GROUPS:
            kit[vt] += liberty_cells(lib_path(platform, group, vt, "SS"))
    lef_cells = {}
    for vt in SUFFIX:
        lef_cells.update(lef_macros(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")))

    # Platform bars hold for everything but scan, clock gate and fill cells
    # (SDF*, ICG* and FILLERxp5 are barred there only to keep them out of
    # mapping and repair).
    mapping_bars = [pattern for pattern in bars if pattern not in ("SDF*", "ICG*")]

    lists = OrderedDict()
    lists["logic"] = [cell for vt in MAP_VTS for cell in kit[vt]
                      if logic_cell(base_name(cell)) and not barred(cell, mapping_bars)]
    lists["clock"] = [cell for cell in kit[CLOCK_VT]
                      if re.match(r"(BUF|INV)x\d", cell) and not barred(cell, mapping_bars)]
    lists["clock_gate"] = [cell for cell in kit[PHYSICAL_VT]
                           if re.match(r"ICGx\d+_", cell) and not barred(cell, mapping_bars)]
    lists["hold"] = [cell for cell in kit[PHYSICAL_VT]
                     if re.match(r"BUFx[234]_", cell) and not barred(cell, mapping_bars)]
    lists["tie"] = [f"TIEHIx1{SUFFIX[PHYSICAL_VT]}", f"TIELOx1{SUFFIX[PHYSICAL_VT]}"]
    lists["tap"] = [f"TAPCELL{SUFFIX[PHYSICAL_VT]}"]
    fill_bases = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
    lists["fill"] = [base + SUFFIX[vt] for vt in MAP_VTS for base in fill_bases]
    lists["scan"] = [SCAN_TWIN[base_name(cell)] + cell[len(base_name(cell)):]
                     for cell in lists["logic"] if base_name(cell) in SCAN_TWIN]
    # SLVT twins that a later swap by slack may use, under the SLVT cap
    logic_bases = {base_name(cell) for cell in lists["logic"]}
    lists["slvt_swap"] = [cell for cell in kit["SL"]
                          if base_name(cell) in logic_bases and base_name(cell) != "DFFASRHQNx1"]

    for name, cells in lists.items():
        if not cells:
            fail(f"the {name} list came out empty")
        for cell in cells:
            if cell not in lef_cells:
                fail(f"{cell} ({name}) has no layout in the kit's LEF")

    # Each don't-use list names only cells of the libraries that its session
    # reads: LVT and RVT always, SLVT where a swap step loads them
    layout_allowed = set()
    for name in ("logic", "clock", "clock_gate", "hold", "tie", "tap", "fill", "scan"):
        layout_allowed.update(lists[name])
    synthesis_allowed = set(lists["logic"]) | set(lists["tie"]) | set(lists["clock_gate"])
    mapped = [cell for vt in MAP_VTS for cell in kit[vt]]
    dont_use = OrderedDict()
    dont_use["synthesis"] = [cell for cell in mapped if cell not in synthesis_allowed]
    dont_use["layout"] = [cell for cell in mapped if cell not in layout_allowed]
    dont_use["slvt"] = list(kit["SL"])
    return lists, dont_use, bars


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tcl_list(items, indent="  "):
    lines = []
    line = indent
    for item in items:
        if len(line) + len(item) > 100 and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += item + " "
    lines.append(line.rstrip())
    return "{\n" + "\n".join(lines) + "\n}"


def write_cells_tcl(out, platform, macros, lists, dont_use, bars, trimmed_lefs, slvt_cap):
    lines = ["# Generated from the ASAP7 platform; do not edit", ""]

    lines += ["# Approved cells"]
    for name, cells in lists.items():
        lines.append(f"set tech_{name}_cells {tcl_list(cells)}")
    lines.append(f"set tech_tie_high {{TIEHIx1{SUFFIX[PHYSICAL_VT]} H}}")
    lines.append(f"set tech_tie_low {{TIELOx1{SUFFIX[PHYSICAL_VT]} L}}")
    lines.append(f"set tech_hold_buffer BUFx2{SUFFIX[PHYSICAL_VT]}")
    lines.append("")

    lines += ["# Scan twins, flop to scan flop"]
    lines.append("set tech_scan_twin [dict create]")
    for cell in lists["logic"]:
        base = base_name(cell)
        if base in SCAN_TWIN:
            lines.append(f"dict set tech_scan_twin {cell} {SCAN_TWIN[base]}{cell[len(base):]}")
    lines.append("")

    lines += ["# Don't-use lists, the complement of the approved cells. SLVT cells"]
    lines += ["# are all barred until a swap step frees tech_slvt_swap_cells."]
    for name, cells in dont_use.items():
        lines.append(f"set tech_dont_use_{name} {tcl_list(cells)}")
    lines.append(f"set tech_platform_bars {{{' '.join(bars)}}}")
    lines.append("")

    lines += ["# Libraries: standard cells first, macros last"]
    for corner, role in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        libs = [lib_path(platform, group, vt, corner) for vt in MAP_VTS for group in LIB_GROUPS]
        swap = [lib_path(platform, group, "SL", corner) for group in LIB_GROUPS]
        macro_libs = [os.path.join(platform, "lib", "NLDM", f"{macro}.lib") for macro in macros]
        for path in libs + swap + macro_libs:
            if not os.path.isfile(path):
                fail(f"missing kit file {path}")
        lines.append(f"set tech_{role}_libs {tcl_list(libs)}")
        lines.append(f"set tech_{role}_slvt_libs {tcl_list(swap)}")
    lines.append(f"set tech_macro_libs {tcl_list(macro_libs)}")
    lines.append("")

    lines += ["# LEF: technology, cells, macros"]
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in MAP_VTS + ["SL"]]
    macro_lefs = [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    for path in [tech_lef] + cell_lefs + macro_lefs:
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")
    macro_lefs = [trimmed_lefs.get(os.path.basename(path), path) for path in macro_lefs]
    lines.append(f"set tech_lef {tech_lef}")
    lines.append(f"set tech_cell_lefs {tcl_list(cell_lefs)}")
    lines.append(f"set tech_macro_lefs {tcl_list(macro_lefs)}")
    lines.append(f"set tech_macros {{{' '.join(macros)}}}")
    lines.append("")

    lines += ["# Layers"]
    lines.append(f"set tech_min_signal_layer {MIN_SIGNAL_LAYER}")
    lines.append(f"set tech_max_signal_layer {MAX_SIGNAL_LAYER}")
    lines.append(f"set tech_power_only_layers {{{' '.join(POWER_ONLY_LAYERS)}}}")
    lines.append(f"set tech_slvt_cap {slvt_cap}")
    lines.append("")

    with open(os.path.join(out, "cells.tcl"), "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Trimmed macro abstract
# ----------------------------------------------------------------------------
# A block may name a macro whose VDD and VSS stripes come too close to its
# signal pins for the router, and a model macro of the same width. The
# layout then reads a copy whose stripes span the same x as the model's;
# the copy is written here at run time, never kept in the repository.

def supply_rects(text, macro):
    """Offsets and coordinates of each RECT inside the VDD and VSS pins."""
    spans = []
    for pin in re.finditer(r"^\s*PIN\s+(VDD|VSS)\b.*?^\s*END\s+\1\b", text, re.M | re.S):
        for rect in re.finditer(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0), re.M):
            spans.append((pin.start() + rect.start(), pin.start() + rect.end(),
                          [float(value) for value in rect.groups()]))
    if not spans:
        fail(f"{macro} has no VDD or VSS shapes")
    return spans


def macro_size(text, macro):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def write_trimmed_lef(out, platform, trim):
    if not trim:
        return {}
    trimmed_macro, model_macro = trim
    lef_dir = os.path.join(platform, "lef")
    text = read_text(os.path.join(lef_dir, f"{trimmed_macro}.lef"))
    model = read_text(os.path.join(lef_dir, f"{model_macro}.lef"))
    if macro_size(text, trimmed_macro)[0] != macro_size(model, model_macro)[0]:
        fail(f"{trimmed_macro} and {model_macro} differ in width")
    model_x = {(round(x0, 3), round(x1, 3)) for _, _, (x0, _, x1, _) in supply_rects(model, model_macro)}
    if len(model_x) != 1:
        fail(f"the supply stripes of {model_macro} do not share one x span")
    new_x0, new_x1 = model_x.pop()

    pieces = []
    last = 0
    trimmed = 0
    for start, end, (x0, y0, x1, y1) in supply_rects(text, trimmed_macro):
        if x0 > new_x0 or x1 < new_x1:
            fail(f"a supply stripe of {trimmed_macro} does not reach {new_x0}..{new_x1}")
        line = text[start:end]
        indent = line[: len(line) - len(line.lstrip())]
        pieces.append(text[last:start])
        pieces.append(f"{indent}RECT {new_x0:.3f} {y0:.3f} {new_x1:.3f} {y1:.3f} ;")
        last = end
        trimmed += 1
    pieces.append(text[last:])
    path = os.path.join(out, f"{trimmed_macro}.lef")
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    print(f"tech_setup: {trimmed_macro}.lef with {trimmed} supply stripes trimmed to {new_x0}..{new_x1} um")
    return {f"{trimmed_macro}.lef": path}


def write_m7_bands(out, pitch, width, offset, band_tracks, band_period):
    text = f"""# Generated from the ASAP7 technology LEF, the track set-up and the
# block's band rule; do not edit

# M7 tracks, and bands of m7_band_tracks tracks, one in every
# m7_band_period
set m7_pitch       {pitch}
set m7_width       {width}
set m7_offset      {offset}
set m7_band_tracks {band_tracks}
set m7_band_period {band_period}

# Bands evenly spread over the die and reserved for the chip's buses. Each
# interval {{x0 x1}} in microns runs from the left edge of the band's first
# wire to the right edge of its last, so a block wire on the next track
# keeps exactly the minimum spacing to a blockage drawn over the interval.
proc m7_bands {{die_x0 die_x1}} {{
  global m7_pitch m7_width m7_offset m7_band_tracks m7_band_period
  set first [expr {{int(ceil(($m7_width / 2.0 - $m7_offset) / $m7_pitch))}}]
  set last  [expr {{int(floor(($die_x1 - $die_x0 - $m7_width / 2.0 - $m7_offset) / $m7_pitch))}}]
  set count [expr {{$last - $first + 1}}]
  set bands [expr {{int(round($count / double($m7_band_period)))}}]
  if {{$bands < 1}} {{
    error "m7_bands: die of [expr {{$die_x1 - $die_x0}}] um is narrower than one band period"
  }}
  set spacing [expr {{double($count) / $bands}}]
  set intervals {{}}
  for {{set band 0}} {{$band < $bands}} {{incr band}} {{
    set start [expr {{$first + int(round(($band + 0.5) * $spacing - $m7_band_tracks / 2.0))}}]
    set x0 [expr {{$die_x0 + $m7_offset + $start * $m7_pitch - $m7_width / 2.0}}]
    set x1 [expr {{$die_x0 + $m7_offset + ($start + $m7_band_tracks - 1) * $m7_pitch + $m7_width / 2.0}}]
    lappend intervals [list [format %.3f $x0] [format %.3f $x1]]
  }}
  return $intervals
}}
"""
    with open(os.path.join(out, "m7_bands.tcl"), "w") as handle:
        handle.write(text)


def generate(args):
    platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        fail(f"no ASAP7 platform at '{platform}' (set FLOW_HOME)")
    os.makedirs(args.out, exist_ok=True)
    lists, dont_use, bars = build_lists(platform)
    pitch, width, offset = m7_tracks(platform)
    macros = args.macros.split()
    trim = None
    if args.trim:
        trim = args.trim.split("=")
        if len(trim) != 2 or trim[0] not in macros or trim[1] not in macros:
            fail(f"--trim '{args.trim}' is not MACRO=MODEL of two listed macros")
    if not 0.0 <= args.slvt_cap <= 1.0:
        fail(f"--slvt-cap {args.slvt_cap} is no share between 0 and 1")
    if not 0 < args.m7_band_tracks < args.m7_band_period:
        fail(f"--m7-band-tracks {args.m7_band_tracks} does not fit in --m7-band-period {args.m7_band_period}")
    # Keep paths into the build folder as given (relative to the repository
    # root, where every tool runs), so that cells.tcl and the stage digests
    # stay the same when the build folder is copied to another checkout.
    trimmed_lefs = write_trimmed_lef(os.path.normpath(args.out), platform, trim)
    write_cells_tcl(args.out, platform, macros, lists, dont_use, bars, trimmed_lefs, args.slvt_cap)
    write_m7_bands(args.out, pitch, width, offset, args.m7_band_tracks, args.m7_band_period)
    for name, cells in list(lists.items()) + [("dont_use_" + key, value) for key, value in dont_use.items()] \
            + [("macros", macros)]:
        with open(os.path.join(args.out, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(cells) + "\n")
    for name, cells in lists.items():
        print(f"tech_setup: {name:<11} {len(cells):4d} cells")
    for name, cells in dont_use.items():
        print(f"tech_setup: dont_use {name:<10} {len(cells):4d} cells")


# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                    "assign", "supply0", "supply1", "tri", "logic"}


def netlist_instances(path, top):
    """(cell, instance) pairs of a flat structural Verilog module."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;#]", text)
    if top not in modules:
        fail(f"{path} has no module {top}")
    if len(modules) != 1:
        fail(f"{path} is not flat: modules {' '.join(modules)}")
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*)\bendmodule\b", text, re.S)
    instances = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in VERILOG_KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_$][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_$][\w$.\[\]]*)\s*\(", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        instances.append((match.group(1), match.group(3).lstrip("\\")))
    return instances


def check(args):
    allowed = set()
    for name in ("logic", "tie", "clock_gate"):
        listing = os.path.join(args.tech, f"{name}.txt")
        if not os.path.isfile(listing):
            fail(f"no {listing}: run tech_setup.py generate first")
        with open(listing) as handle:
            allowed.update(line.strip() for line in handle if line.strip())
    if args.layout:
        for name in ("clock", "hold", "tap", "fill", "scan", "slvt_swap"):
            with open(os.path.join(args.tech, f"{name}.txt")) as handle:
                allowed.update(line.strip() for line in handle if line.strip())
    listing = os.path.join(args.tech, "macros.txt")
    if not os.path.isfile(listing):
        fail(f"no {listing}: run tech_setup.py generate first")
    with open(listing) as handle:
        macros = {line.strip() for line in handle if line.strip()}
    instances = netlist_instances(args.netlist, args.top)
    if not instances:
        fail(f"{args.netlist} holds no instance")

    by_cell = Counter(cell for cell, _ in instances)
    by_block = Counter()
    by_part = Counter()
    for cell, name in instances:
        parts = re.split(r"[./]", name)
        by_block[parts[0] if len(parts) > 1 else "(top)"] += 1
        if len(parts) > 2:
            by_part[".".join(parts[:2])] += 1
        elif len(parts) == 2:
            by_part[parts[0] + " (own)"] += 1
    wrong = {cell: count for cell, count in by_cell.items()
             if cell not in allowed and cell not in macros}

    lines = [f"netlist  {args.netlist}", f"cells    {len(instances)}",
             f"macros   {sum(by_cell[macro] for macro in macros)}",
             f"flops    {sum(count for cell, count in by_cell.items() if cell.startswith(('DFF', 'SDF')))}",
             f"unmapped {sum(wrong.values())}", "", "By block"]
    for block, count in sorted(by_block.items(), key=lambda item: -item[1]):
        lines.append(f"  {block:<32} {count:7d}")
    lines += ["", "By part of block"]
    for part, count in sorted(by_part.items(), key=lambda item: -item[1]):
        lines.append(f"  {part:<32} {count:7d}")
    lines += ["", "By cell"]
    for cell, count in sorted(by_cell.items(), key=lambda item: -item[1]):
        lines.append(f"  {cell:<32} {count:7d}{'  NOT APPROVED' if cell in wrong else ''}")
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)

    if wrong:
        for cell, count in sorted(wrong.items()):
            print(f"tech_setup: {count} instance(s) of {cell}, which is no approved cell",
                  file=sys.stderr)
        print(f"tech_setup: FAIL {args.netlist}: {sum(wrong.values())} unmapped or unapproved instance(s)")
        sys.exit(1)
    print(f"tech_setup: PASS {args.netlist}: {len(instances)} cells, all approved")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--platform", help="default: $FLOW_HOME/platforms/asap7")
    make.add_argument("--out", required=True)
    make.add_argument("--macros", required=True, help="the block's macros, space-separated")
    make.add_argument("--trim", help="MACRO=MODEL: supply stripes of MACRO trimmed to those of MODEL")
    make.add_argument("--slvt-cap", type=float, required=True, help="the block's SLVT share cap")
    make.add_argument("--m7-band-tracks", type=int, required=True, help="M7 tracks in one band")
    make.add_argument("--m7-band-period", type=int, required=True, help="M7 tracks from one band to the next")
    look = commands.add_parser("check")
    look.add_argument("--tech", required=True)
    look.add_argument("--netlist", required=True)
    look.add_argument("--top", required=True)
    look.add_argument("--report")
    look.add_argument("--layout", action="store_true", help="also allow the layout lists")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
    else:
        check(args)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF and the kit's cell GDS in one GDS
# ----------------------------------------------------------------------------
"""Merge a routed DEF with the cell GDS files into one GDS in KLayout.

Run as klayout -zz -r gds_merge.py with -rd design_def, gds_out, top,
technology (.lyt), lefs and gds (space-separated lists) and empty_allowed
(a regular expression of cells that may have no drawn view)."""

import re
import sys

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None or value == "":
        fail(f"no value for {name} (give -rd {name}=...)")
    return value


design_def = setting("design_def")
gds_out = setting("gds_out")
top_name = setting("top")
technology_file = setting("technology")
lef_files = setting("lefs").split()
gds_files = setting("gds").split()
empty_allowed = re.compile(setting("empty_allowed"))

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# The .lyt names its LEF relative to the DEF's folder, and a missing LEF
# only warns while the vias vanish, so the LEF list is given in full here.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no layer in the map and would land
# on a free layer number of the GDS
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{design_def} has no design {top_name}")

with open(design_def) as handle:
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;", handle.read(), re.M)
if not components:
    fail(f"{design_def} has no COMPONENTS section")
component_count = int(components.group(1))

# The cells take their drawn view from the GDS, not the LEF outline
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
instances = 0
via_instances = 0
for instance in merged_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        via_instances += 1
    else:
        instances += 1
if instances != component_count:
    fail(f"{instances} cell instances in the GDS against {component_count} components in the DEF")

empty = []
missing = []
kit_cells = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty():
        (empty if empty_allowed.fullmatch(cell.name) else missing).append(cell.name)
    else:
        kit_cells += 1
if missing:
    fail(f"no drawn view of {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
# The DEF's pins come out on the pin datatype alone, so each is copied onto
# its metal, or the wires that end on a pin would stop short of metal.
pin_datatype = options.lefdef_config.pins_datatype
metal_datatype = options.lefdef_config.routing_datatype
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = merged.layer(info.layer, metal_datatype)
    for shape in merged_top.shapes(index).each():
        merged_top.shapes(metal).insert(shape)
        copied += 1
if copied == 0:
    fail(f"no block pin on datatype {pin_datatype}")

merged.write(gds_out)
print(f"gds: {instances} cell instances of {kit_cells} cells from the kit's GDS, "
      f"{via_instances} via instances, {copied} pin shapes copied onto their metal")
print(f"gds: macros without a drawn view, left empty: {' '.join(sorted(empty)) or 'none'}")
print(f"gds: wrote {gds_out}")

# ----------------------------------------------------------------------------
# eco_image.py : picture of a functional ECO's new cells over the base
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/eco_image.py -rd base_def=... -rd eco_def=... -rd lefs="..." -rd image=...
import re
import pya

def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", text[start:end], re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return units, die, cells

# Cell sizes from the LEF files (um)
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

units, die, base_cells = components(base_def)
_, _, eco_cells = components(eco_def)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "macro", "cell", "fill", "new", "refill"], start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))

def box(master, x, y, orient):
    width, height = sizes[master]
    w = round(width * units)
    h = round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.Box(x, y, x + w, y + h)

for name, (master, x, y, orient) in eco_cells.items():
    if master not in sizes:
        continue
    if master.startswith("fake"):
        layer = "macro"
    elif name not in base_cells:
        layer = "refill" if master.startswith(("FILLER", "DECAP")) else "new"
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        layer = "fill"
    else:
        layer = "cell"
    top.shapes(layers[layer]).insert(box(master, x, y, orient))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
styles = {"die": ("#000000", 1), "macro": ("#8080c0", 0), "cell": ("#c8c8c8", 0),
          "fill": ("#f0f0f0", 0), "new": ("#d00000", 0), "refill": ("#f0a000", 0)}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    color, dither = styles[name]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.max_hier()
view.save_image(image, 900, 612)
print(f"eco image: {sum(1 for n in eco_cells if n not in base_cells)} new cells drawn in {image}")

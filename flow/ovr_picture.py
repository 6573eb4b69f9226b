# ============================================================================
# ovr_picture.py : pictures of the overrange change's spare cells and nets
# ============================================================================

import re
import sys

import pya


def fail(message):
    print(f"error: {message}; no picture written")
    sys.exit(1)


for name in ("in_def", "die_png", "region_png", "sram_lef", "partition_lef"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

text = open(in_def).read()
unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]


def lef_size(path):
    found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
    return float(found.group(1)) * unit, float(found.group(2)) * unit


# ----------------------------------------------------------------------------
# Macros, used spare cells and the change's nets
# ----------------------------------------------------------------------------

sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": lef_size(sram_lef), "ecr_corr": lef_size(partition_lef)}
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
macros = []
spares = {}
for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (\d+) (\d+) \) (\w+) ;", components, re.M):
    name, master, x, y, orient = found.groups()
    x, y = int(x), int(y)
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append(pya.Box(x, y, int(x + width), int(y + height)))
    elif name.startswith("spare_") and "_tie_" not in name:
        spares[name] = (x, y)

nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
changed = {}
used = set()
for block in re.split(r"\n\s*- ", nets)[1:]:
    name = block.split()[0]
    if name.startswith("spare_") or re.search(r"\+ USE (POWER|GROUND)", block):
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    cells = [cell for cell, _ in pins if cell in spares]
    if cells:
        changed[name] = block
        used.update(cells)
if not changed:
    fail(f"{in_def}: no net reaches a spare cell")
print(f"picture: {len(used)} spare cells and {len(changed)} nets")

# ----------------------------------------------------------------------------
# Layout of the picture
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / unit
top = layout.create_cell("ovr_change")
frame = layout.layer(1, 0)
bank = layout.layer(2, 0)
metals = {f"Metal{index}": layout.layer(10 + index, 0) for index in range(1, 6)}

top.shapes(frame).insert(pya.Box(*die))
for box in macros:
    top.shapes(frame).insert(box)

# Drawn wide so that a net shows at the die's scale
width = int(4 * unit)
segment = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*(?:Via\w*\s*)?)+)")
region = pya.Box()
for name, block in changed.items():
    for found in segment.finditer(block):
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", found.group(2)):
            last = points[-1] if points else None
            points.append(pya.Point(last.x if x == "*" else int(x), last.y if y == "*" else int(y)))
        if len(points) > 1:
            path = pya.Path(points, width)
            top.shapes(metals[found.group(1)]).insert(path)
            region += path.bbox()
for name, (x, y) in spares.items():
    box = pya.Box(x - width, y - width, x + 3 * width, y + 3 * width)
    if name in used:
        top.shapes(bank).insert(box)
        region += pya.Box(x, y, x, y)
    else:
        top.shapes(frame).insert(box)

# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colours = {frame: 0x808080, bank: 0x000000}
colours.update(zip(metals.values(), (0x404040, 0x1f77b4, 0x2ca02c, 0xd62728, 0x9467bd)))
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if layer == frame else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(pya.DBox(pya.Box(*die)).transformed(pya.DCplxTrans(layout.dbu)))
view.save_image(die_png, 1000, 1000)
margin = int(40 * unit)
view.zoom_box(pya.DBox(region.enlarged(margin, margin)).transformed(pya.DCplxTrans(layout.dbu)))
view.save_image(region_png, 1400, int(1400 * region.height() / max(region.width(), 1)) + 60)
print(f"picture: changed region {region.left / unit:.0f} {region.bottom / unit:.0f} "
      f"{region.right / unit:.0f} {region.top / unit:.0f} um")

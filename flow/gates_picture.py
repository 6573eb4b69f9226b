# ============================================================================
# gates_picture.py : picture of the top's clock gates and their banks
# ============================================================================

import sys

import pya


def fail(message):
    print(f"error: {message}; no picture written")
    sys.exit(1)


for name in ("in_drawing", "out_png", "stage"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# Legend order and colours
units = {
    "capture":   0x1f77b4,
    "monitor":   0xff7f0e,
    "regfile":   0x2ca02c,
    "sequencer": 0xd62728,
    "tx":        0x9467bd,
    "resampler": 0x8c564b,
    "magnitude": 0xe377c2,
    "cfar":      0x17becf,
    "host":      0xbcbd22,
    "ports":     0x000000,
}
names = {"ports": "core ports"}

# ----------------------------------------------------------------------------
# Drawing list
# ----------------------------------------------------------------------------

outlines = []
gates = []
ungated = []
for line in open(in_drawing):
    fields = line.split()
    if fields[0] in ("die", "core", "macro"):
        outlines.append(pya.DBox(*map(float, fields[1:5])))
        if fields[0] == "die":
            die = outlines[-1]
    elif fields[0] == "gate":
        if fields[1] not in units:
            fail(f"gate of an unknown unit {fields[1]}")
        gates.append((fields[1], pya.DPoint(float(fields[2]), float(fields[3])), []))
    elif fields[0] == "flop":
        gates[-1][2].append(pya.DPoint(float(fields[1]), float(fields[2])))
    elif fields[0] == "ungated":
        ungated.append(pya.DPoint(float(fields[1]), float(fields[2])))
if not gates:
    fail(f"{in_drawing}: no clock gate")

# ----------------------------------------------------------------------------
# Layout of the picture
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("frontage_ecr_gates")
frame = layout.layer(1, 0)
grey = layout.layer(2, 0)
marker = layout.layer(3, 0)
text = layout.layer(4, 0)
colour_layers = {unit: layout.layer(10 + index, 0) for index, unit in enumerate(units)}

for box in outlines:
    top.shapes(frame).insert(box)

# Sizes in um, for about 3 um a pixel
dot = 3.0
gate_size = 10.0
for point in ungated:
    top.shapes(grey).insert(pya.DBox(point.x - dot, point.y - dot, point.x + dot, point.y + dot))
for unit, gate, flops in gates:
    shapes = top.shapes(colour_layers[unit])
    for flop in flops:
        shapes.insert(pya.DPath([gate, flop], 0))
        shapes.insert(pya.DBox(flop.x - dot, flop.y - dot, flop.x + dot, flop.y + dot))

# Gates go on top of every bank's lines
for unit, gate, flops in gates:
    box = pya.DBox(gate.x - gate_size, gate.y - gate_size, gate.x + gate_size, gate.y + gate_size)
    top.shapes(colour_layers[unit]).insert(box)
    top.shapes(marker).insert(box)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

glyphs = pya.TextGenerator.default_generator()
line_height = 70.0
text_height = 40.0
left = die.right + 80.0
y = die.top - 100.0


def label(words, x, y):
    region = glyphs.text(words, layout.dbu, text_height / glyphs.dheight())
    top.shapes(text).insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))


counts = {unit: [0, 0] for unit in units}
for unit, gate, flops in gates:
    counts[unit][0] += 1
    counts[unit][1] += len(flops)

label(f"frontage_ecr {stage}", left, y)
y -= line_height
label("gates / flops", left, y)
y -= 1.5 * line_height
for unit in units:
    swatch = pya.DBox(left, y, left + text_height, y + text_height)
    top.shapes(colour_layers[unit]).insert(swatch)
    top.shapes(marker).insert(swatch)
    label(f"{names.get(unit, unit)}  {counts[unit][0]} / {counts[unit][1]}", left + 1.8 * text_height, y)
    y -= line_height
top.shapes(grey).insert(pya.DBox(left, y, left + text_height, y + text_height))
label(f"ungated  {len(ungated)}", left + 1.8 * text_height, y)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("oversampling", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

styles = [(frame, 0xc0c0c0, 1), (grey, 0xd0d0d0, 0)]
styles += [(colour_layers[unit], colour, 0) for unit, colour in units.items()]
styles += [(marker, 0x000000, 1), (text, 0x000000, 0)]
for layer, colour, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = hollow
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

area = pya.DBox(die.left, die.bottom, left + 800.0, die.top)
view.zoom_box(area)
height = 1000
view.save_image(out_png, int(height * area.width() / area.height()), height)
print(f"picture: {len(gates)} gates, {sum(len(flops) for _, _, flops in gates)} gated flops, {out_png}")

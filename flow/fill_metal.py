# ============================================================================
# fill_metal.py : metal fill of one routing layer, tile by tile
# ============================================================================

import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"error: {message}; no fill written")
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


# ----------------------------------------------------------------------------
# Rules and pattern
# ----------------------------------------------------------------------------

# Squares of 1 um (MxFil.a1) stand 0.42 um apart (MxFil.b), 0.42 um from
# the layer's metal (MFil.c) and 1 um from TRANS (MxFil.d), as the kit's
# maximal rule deck gives them. At 0.6 um apart Metal2 reached only 24.3%
# in the window over the partition. The
# kit's fill puts them 3 um apart on one grid and found few holes of that
# size between the routed wires, so the core's 800 um windows stayed at 16
# to 22 % (MFil.h asks 25 %). Here each tile is filled first with bars of
# 1 x 4.6 um along either axis, which suit the long gaps between tracks,
# then with squares on grids shifted by half a pitch, each pass in what the
# earlier ones left.
SQUARE      = 1.0
BAR         = 4.6
FILL_SPACE  = 0.42
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
SEAL_MARGIN = 4.9
TILE        = 100.0
ORIGINS     = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5)]
PATTERNS    = [(SQUARE, BAR, ORIGINS[:2]), (BAR, SQUARE, ORIGINS[:2]), (SQUARE, SQUARE, ORIGINS)]

for name in ("in_gds", "out_gds", "top", "metal"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
numbers = {"1": 8, "2": 10, "3": 30, "4": 50, "5": 67}
if metal not in numbers:
    fail(f"metal {metal} is not one of Metal1 to Metal5")
number = numbers[metal]

layout = pya.Layout()
try:
    layout.read(in_gds)
except RuntimeError as error:
    fail(f"cannot read {in_gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {in_gds}")
die = top_cell.bbox()


def layer_index(layer, datatype):
    return layout.find_layer(layer, datatype)


# ----------------------------------------------------------------------------
# Boundary and fixed keep-outs
# ----------------------------------------------------------------------------

edge_seal = layer_index(39, 0)
if edge_seal is None:
    fail("no seal ring (EdgeSeal) in the layout")
inner = pya.Region(top_cell.begin_shapes_rec(edge_seal)).merged().holes()
if inner.is_empty():
    fail("seal ring has no inner edge")
boundary = inner.sized(-um(SEAL_MARGIN))

# Pads on every layer, SRAMs below Metal5
blocked = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_IOPad") or name.startswith("bondpad") or \
            (name.startswith("RM_IHPSG13") and number != 67):
        blocked.insert(instance.bbox())
blocked = blocked.sized(um(METAL_SPACE))

# ----------------------------------------------------------------------------
# Fill window
# ----------------------------------------------------------------------------

# With -rd window_gds=FILE, only the area that the top cell of FILE holds on
# this metal's drawing layer is filled. Fill already in the layout is kept
# clear like any other metal.
window = None
if "window_gds" in globals():
    window_layout = pya.Layout()
    try:
        window_layout.read(window_gds)
    except RuntimeError as error:
        fail(f"cannot read {window_gds}: {error}")
    window_top = window_layout.cell(top)
    if window_top is None:
        fail(f"no cell {top} in {window_gds}")
    window = pya.Region()
    window_index = window_layout.find_layer(number, 0)
    if window_index is not None:
        window = pya.Region(window_top.begin_shapes_rec(window_index)).merged()
    print(f"Metal{metal}: window of {window.area() * 1e-6:.1f} um2 from {window_gds}")

metal_layers = [index for index in (layer_index(number, datatype) for datatype in (0, 2, 22, 24))
                if index is not None]
no_fill_layers = [index for index in (layer_index(number, 23), layer_index(160, 0)) if index is not None]
trans_layer = layer_index(26, 0)


def shapes_near(indexes, box):
    region = pya.Region()
    for index in indexes:
        region += pya.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    return region


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Squares of later passes keep the fill spacing from earlier ones through
# the fill margin, and each tile is filled 0.3 um inside its edges, so that
# squares of neighbouring tiles keep it too.
fill_layer = layout.layer(number, 22)
patterns = []
for width, height, origins in PATTERNS:
    cell = layout.create_cell(f"metal{metal}_fill_{len(patterns)}")
    shape = pya.Box(0, 0, um(width), um(height))
    cell.shapes(fill_layer).insert(shape)
    patterns.append((cell.cell_index(), shape, pya.Vector(um(width + FILL_SPACE), 0),
                     pya.Vector(0, um(height + FILL_SPACE)), origins))
holder = layout.create_cell(f"metal{metal}_fill")
margin = pya.Vector(um(FILL_SPACE), um(FILL_SPACE))

tile = um(TILE)
reach = um(max(METAL_SPACE, TRANS_SPACE) + 1.0)
inset = um(FILL_SPACE / 2.0)
tiles = 0
for column in range(die.left // tile, (die.right - 1) // tile + 1):
    for row in range(die.bottom // tile, (die.top - 1) // tile + 1):
        box = pya.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
        area = (pya.Region(box.enlarged(-inset, -inset)) & boundary) - blocked
        if window is not None:
            area &= window
        if area.is_empty():
            continue
        near = box.enlarged(reach, reach)
        keep_out = shapes_near(metal_layers, near).sized(um(METAL_SPACE))
        keep_out += shapes_near(no_fill_layers, near)
        if trans_layer is not None:
            keep_out += shapes_near([trans_layer], near).sized(um(TRANS_SPACE))
        region = area - keep_out
        for cell_index, shape, row_step, column_step, origins in patterns:
            for x_offset, y_offset in origins:
                if region.is_empty():
                    break
                # Polygons that took no shape come back apart from the rest
                remaining = pya.Region()
                untouched = pya.Region()
                origin = pya.Point(box.left + int(x_offset * row_step.x), box.bottom + int(y_offset * column_step.y))
                holder.fill_region(region, cell_index, shape, row_step, column_step, origin,
                                   remaining, margin, untouched, pya.Box())
                region = remaining + untouched
        tiles += 1

fill = pya.Region(holder.begin_shapes_rec(fill_layer))
print(f"Metal{metal}: {fill.count()} squares, {fill.area() * 1e-12:.4f} mm2 in {tiles} tiles"
      f" ({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# The fill alone, as plain shapes in a cell of the top's name, so that
# reading it into the design adds them to the top cell
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.shapes(output.layer(number, 22)).insert(fill)
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_gds, save_options)
print(f"wrote {out_gds}")

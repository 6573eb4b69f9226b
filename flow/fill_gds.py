# ============================================================================
# fill_gds.py : Activ and GatPoly fill, metal fill merged
# ============================================================================

import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"error: {message}; no GDS written")
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


# ----------------------------------------------------------------------------
# Targets, margins and patterns
# ----------------------------------------------------------------------------

# Percent of the die. The minimums are 2, 1 and 1 points above AFil.g,
# GFil.g and Mn.j, and the maximums are AFil.g1 and Mn.k.
ACTIV_TARGET   = 37.0
GATPOLY_TARGET = 16.0
METAL_TARGET   = 36.0
ACTIV_MAXIMUM  = 55.0
METAL_MAXIMUM  = 60.0

SEAL_MARGIN = 4.9     # Seal.b
DIE_MARGIN  = 40.0

# Spacing of each fill layer to shapes in the top cell (um). Activ fill and
# GatPoly fill are kept 1.1 um apart, the GFil.d value, because a crossing
# would form a device.
SPACING = {
    "Activ": [
        ((1, 0),   0.42),   # AFil.c1
        ((1, 20),  0.42),   # AFil.c1
        ((5, 0),   1.1),    # AFil.c
        ((6, 0),   1.1),    # AFil.c
        ((31, 0),  1.0),    # AFil.d
        ((32, 0),  1.0),    # AFil.d
        ((26, 0),  1.0),    # AFil.e
        ((46, 21), 1.5),    # AFil.i
        ((1, 22),  0.42),   # AFil.b
        ((5, 22),  1.1),
        ((1, 23),  0.0),
    ],
    "GatPoly": [
        ((1, 0),   1.1),    # GFil.d
        ((1, 20),  1.1),    # GFil.d
        ((5, 0),   1.1),    # GFil.d
        ((6, 0),   1.1),    # GFil.d
        ((14, 0),  1.1),    # GFil.d
        ((7, 21),  1.1),    # GFil.d
        ((28, 0),  1.1),    # GFil.d
        ((31, 0),  1.1),    # GFil.e
        ((32, 0),  1.1),    # GFil.e
        ((26, 0),  1.1),    # GFil.f
        ((5, 22),  0.8),    # GFil.c
        ((1, 22),  1.1),
        ((5, 23),  0.0),
    ],
    "Metal1": [
        ((8, 0),   1.5),    # M1Fil.c, at the kit's fill distance
        ((8, 22),  0.42),   # M1Fil.b
        ((8, 24),  1.5),
        ((26, 0),  1.0),    # M1Fil.d
        ((8, 23),  0.0),
        ((160, 0), 0.0),
    ],
}

# Layers whose union the density rules measure, less the slit layer
DENSITY = {
    "Activ":   ([(1, 0), (1, 20), (1, 22)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1":  ([(8, 0), (8, 22)], (8, 24)),
    "Metal2":  ([(10, 0), (10, 22)], (10, 24)),
    "Metal3":  ([(30, 0), (30, 22)], (30, 24)),
    "Metal4":  ([(50, 0), (50, 22)], (50, 24)),
    "Metal5":  ([(67, 0), (67, 22)], (67, 24)),
}

# Fill shape (layer, width, height) on a grid (x pitch, y pitch, y offset).
# Rows of 5 um Activ squares alternate with rows of 5 x 2 um GatPoly bars
# 1.1 um above and below them. The Activ rows cover 48.5 % of the filled
# area, below the 65 % window maximum (AFil.g3) on their own.
PATTERN = {
    "Activ":   ((1, 22), 5.0, 5.0, 5.6, 9.2, 0.0),
    "GatPoly": ((5, 22), 5.0, 2.0, 6.0, 9.2, 6.1),
    "Metal1":  ((8, 22), 5.0, 5.0, 6.2, 6.2, 0.0),
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

for name in ("in_gds", "out_gds", "top"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

layout = pya.Layout()
try:
    layout.read(in_gds)
except RuntimeError as error:
    fail(f"cannot read {in_gds}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {in_gds}")
if layout.dbu != 0.001:
    fail(f"database unit {layout.dbu} um, expected 0.001 um")
die = top_cell.bbox()
die_area = die.area() * 1e-6
print(f"read {in_gds} in {time.time() - start:.0f} s, die {die.to_dtype(layout.dbu)}")

# Metal fill from fill_metal.py: each file holds plain shapes in a cell of
# the top's name, which reading merges into the top cell
for path in globals().get("metal_fill", "").split():
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    print(f"merged {path}")


def layer_index(number, datatype):
    return layout.find_layer(number, datatype)


# ----------------------------------------------------------------------------
# Density before fill
# ----------------------------------------------------------------------------

# Hierarchical regions merge each cell once, which keeps the measurement of
# millions of cell shapes within seconds.
store = pya.DeepShapeStore()
store.threads = 4
before = {}
for kind, (layers, slit) in DENSITY.items():
    region = pya.Region(top_cell.begin_shapes_rec(layout.layer(*layers[0])), store)
    for number, datatype in layers[1:]:
        index = layer_index(number, datatype)
        if index is not None:
            region += pya.Region(top_cell.begin_shapes_rec(index), store)
    if slit is not None and layer_index(*slit) is not None:
        region -= pya.Region(top_cell.begin_shapes_rec(layer_index(*slit)), store)
    before[kind] = region.area() * 1e-6
    print(f"{kind:8s} before {before[kind] / 1e6:7.3f} mm2 {100 * before[kind] / die_area:5.1f} %")

kinds = ["Activ", "GatPoly"]
if 100 * before["Metal1"] / die_area < METAL_TARGET:
    kinds.append("Metal1")
else:
    print("Metal1 meets its target, no Metal1 fill")

# ----------------------------------------------------------------------------
# Fill boundary
# ----------------------------------------------------------------------------

# The inner edge of EdgeSeal bounds the fill, whether the seal ring is a
# cell or already flattened into the top cell.
edge_seal = layer_index(39, 0)
seal = pya.Region()
if edge_seal is not None:
    seal = pya.Region(top_cell.begin_shapes_rec(edge_seal)).merged()
if seal.is_empty():
    boundary = pya.Region(die.enlarged(-um(DIE_MARGIN), -um(DIE_MARGIN)))
    print(f"no seal ring, fill {DIE_MARGIN} um inside the die edge")
else:
    inner = seal.holes()
    if inner.is_empty():
        fail("seal ring has no inner edge")
    boundary = inner.sized(-um(SEAL_MARGIN))
    print(f"seal ring inner edge {inner.bbox().to_dtype(layout.dbu)}")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every placed cell keeps the fill out of its bounding box. Via cells and the
# kit's metal fill cells are only kept out for fill on a layer they carry.
# The cell holding EdgeSeal is the seal ring, handled above.
blocking = {kind: set() for kind in kinds}
for cell_index in top_cell.each_child_cell():
    cell = layout.cell(cell_index)
    if edge_seal is not None and not cell.bbox(edge_seal).empty():
        continue
    routing_only = cell.name.startswith("VIA") or cell.name.endswith("_FILL_CELL")
    for kind in kinds:
        carries = any(
            layer_index(*layer) is not None and not cell.bbox(layer_index(*layer)).empty()
            for layer, _ in SPACING[kind]
        )
        if carries or not routing_only:
            blocking[kind].add(cell_index)

cell_boxes = {kind: pya.Region() for kind in kinds}
for instance in top_cell.each_inst():
    for kind in kinds:
        if instance.cell_index in blocking[kind]:
            cell_boxes[kind].insert(instance.bbox())

allowed = {}
for kind in kinds:
    margin = max(spacing for _, spacing in SPACING[kind])
    keep_out = cell_boxes[kind].sized(um(margin))
    for (number, datatype), spacing in SPACING[kind]:
        index = layer_index(number, datatype)
        if index is not None and not top_cell.shapes(index).is_empty():
            keep_out += pya.Region(top_cell.shapes(index)).sized(um(spacing))
    allowed[kind] = boundary - keep_out
    print(f"{kind:8s} free {allowed[kind].area() * 1e-12:7.3f} mm2"
          f" ({cell_boxes[kind].count()} cells kept out)")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each shape on the grid that lies wholly in the free area is kept
added = {}
limits = boundary.bbox()
for kind in kinds:
    layer, width, height, x_pitch, y_pitch, y_offset = PATTERN[kind]
    width, height = um(width), um(height)
    x_pitch, y_pitch, y_offset = um(x_pitch), um(y_pitch), um(y_offset)
    candidates = pya.Region()
    y = limits.bottom - limits.bottom % y_pitch + y_offset
    while y < limits.top:
        x = limits.left - limits.left % x_pitch
        while x < limits.right:
            candidates.insert(pya.Box(x, y, x + width, y + height))
            x += x_pitch
        y += y_pitch
    fill = candidates.inside(allowed[kind])
    top_cell.shapes(layout.layer(*layer)).insert(fill)
    added[kind] = (fill.count(), fill.area() * 1e-6)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Fill keeps clear of every shape on its density layers, so the areas add
print(f"{'layer':8s} {'shapes':>8s} {'added mm2':>10s} {'added %':>8s} {'total %':>8s} {'target %':>9s}")
errors = 0
for kind, target, maximum in (("Activ", ACTIV_TARGET, ACTIV_MAXIMUM),
                              ("GatPoly", GATPOLY_TARGET, 100.0),
                              ("Metal1", METAL_TARGET, METAL_MAXIMUM),
                              ("Metal2", METAL_TARGET, METAL_MAXIMUM),
                              ("Metal3", METAL_TARGET, METAL_MAXIMUM),
                              ("Metal4", METAL_TARGET, METAL_MAXIMUM),
                              ("Metal5", METAL_TARGET, METAL_MAXIMUM)):
    count, area = added.get(kind, (0, 0.0))
    total = 100 * (before[kind] + area) / die_area
    print(f"{kind:8s} {count:8d} {area / 1e6:10.3f} {100 * area / die_area:8.2f}"
          f" {total:8.2f} {target:9.1f}")
    if total < target:
        print(f"error: {kind} reaches {total:.2f} %, below the target {target} %")
        errors += 1
    if total > maximum:
        print(f"error: {kind} reaches {total:.2f} %, above the maximum {maximum} %")
        errors += 1

if errors:
    fail(f"{errors} density targets missed")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"wrote {out_gds} in {time.time() - start:.0f} s")

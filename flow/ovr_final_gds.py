# ============================================================================
# ovr_final_gds.py : window fill merged, metal density checked
# ============================================================================

import json
import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"error: {message}; no GDS written")
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


METALS        = [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]
DRAWN         = 0
PIN           = 2
FILL          = 22
SLIT          = 24
FILL_SPACE    = 0.42    # MxFil.b
METAL_SPACE   = 0.42    # MFil.c
WINDOW_STEP   = 0.5     # of the window side, as the kit's density deck steps

for name in ("in_gds", "windows_gds", "metal_fill", "top", "out_gds", "rules"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

try:
    with open(rules) as handle:
        rule_values = json.load(handle)["drc_rules"]
    limits = {
        "global": {1: (rule_values["M1_j"], rule_values["M1_k"])},
        "window": (rule_values["MFil_h"], rule_values["MFil_k"]),
        "side": rule_values["MFil_h_w"],
    }
    for metal in range(2, 6):
        limits["global"][metal] = (rule_values["Mn_j"], rule_values["Mn_k"])
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the density rules from {rules}: {error}")


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(top) is None:
        fail(f"no cell {top} in {path}")
    return layout


def layer_region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.cell(top).begin_shapes_rec(index))


layout = read(in_gds)
top_cell = layout.cell(top)
windows = read(windows_gds)
fill_files = metal_fill.split()
if len(fill_files) != len(METALS):
    fail(f"{len(fill_files)} metal fill files, expected {len(METALS)}")

# ----------------------------------------------------------------------------
# Window fill
# ----------------------------------------------------------------------------

# Each file of fill_metal.py holds one metal's new fill in a cell of the
# top's name. That fill must lie in the metal's window and keep the fill
# spacing to the metal and to the old fill around it.
refills = {}
print(f"{'metal':8s} {'window um2':>11s} {'new fill':>9s} {'fill um2':>9s}")
for (metal, number), path in zip(METALS, fill_files):
    window = layer_region(windows, number, 0).merged()
    fill_layout = read(path)
    fill = layer_region(fill_layout, number, FILL).merged()
    refills[metal] = window
    print(f"Metal{metal:<3d} {window.area() * 1e-6:11.3f} {fill.count():9d} {fill.area() * 1e-6:9.3f}")
    if fill.is_empty():
        continue
    outside = fill - window
    if not outside.is_empty():
        fail(f"Metal{metal} fill outside its window at {outside.bbox().to_dtype(layout.dbu)}")
    near = fill.extents().sized(um(2 * METAL_SPACE)).merged()
    around = pya.Region()
    for datatype in (DRAWN, PIN, FILL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            around += pya.Region(pya.RecursiveShapeIterator(layout, top_cell, index, near, False))
    faults = (fill & around).count() + fill.separation_check(around, um(METAL_SPACE)).count() \
        + fill.space_check(um(FILL_SPACE)).count()
    if faults:
        fail(f"Metal{metal} fill breaks the fill spacing in {faults} places")
    top_cell.shapes(layout.layer(number, FILL)).insert(fill)

# ----------------------------------------------------------------------------
# Metal density
# ----------------------------------------------------------------------------

# The chip area is the kit's density deck's: prBoundary, else the seal
# ring's boundary, else the layout's extent. Outside the windows the layout
# is the late change's, which passes that deck, so only the deck's windows
# that touch a refill window are measured again.
chip = layer_region(layout, 189, 0)
if chip.is_empty():
    chip = layer_region(layout, 39, 4)
if chip.is_empty():
    chip = pya.Region(top_cell.bbox())
chip.merge()
chip_area = chip.area()
frame = chip.bbox()
side = um(limits["side"])
step = int(side * WINDOW_STEP)


def positions(low, length):
    count = max(1 + (length - side) // step, 1)
    starts = [low + index * step for index in range(count)]
    if length > side + (count - 1) * step:
        starts.append(low + max(length - side, 0))
    return starts


density_windows = [pya.Box(x, y, x + side, y + side)
                   for x in positions(frame.left, frame.width())
                   for y in positions(frame.bottom, frame.height())]

store = pya.DeepShapeStore()
store.threads = 4
errors = 0
print(f"{'metal':8s} {'global %':>9s} {'limits %':>12s} {'windows':>8s} {'lowest %':>9s} {'highest %':>10s}"
      f" {'limits %':>12s}")
for metal, number in METALS:
    indexes = [layout.find_layer(number, datatype) for datatype in (DRAWN, FILL)]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        fail(f"no Metal{metal} in {in_gds}")
    metal_area = pya.Region(top_cell.begin_shapes_rec(indexes[0]), store)
    for index in indexes[1:]:
        metal_area += pya.Region(top_cell.begin_shapes_rec(index), store)
    slit = layout.find_layer(number, SLIT)
    if slit is not None:
        metal_area -= pya.Region(top_cell.begin_shapes_rec(slit), store)
    density = metal_area.area() / chip_area
    low, high = limits["global"][metal]
    if not low <= density <= high:
        print(f"error: Metal{metal} global density {100 * density:.2f} % outside {100 * low:.0f} to {100 * high:.0f} %")
        errors += 1

    # Windows that a refill window touches
    measured = []
    for box in density_windows:
        if refills[metal].interacting(pya.Region(box)).is_empty():
            continue
        window_chip = chip & pya.Region(box)
        measured.append((metal_area.area(box) / window_chip.area(), box))
    window_low, window_high = limits["window"]
    for value, box in measured:
        if not window_low <= value <= window_high:
            print(f"error: Metal{metal} density {100 * value:.2f} % in the window at {box.to_dtype(layout.dbu)}")
            errors += 1
    lowest = f"{100 * min(value for value, _ in measured):9.2f}" if measured else f"{'-':>9s}"
    highest = f"{100 * max(value for value, _ in measured):10.2f}" if measured else f"{'-':>10s}"
    print(f"Metal{metal:<3d} {100 * density:9.2f} {100 * low:5.0f} to {100 * high:2.0f} {len(measured):8d}"
          f" {lowest} {highest} {100 * window_low:5.0f} to {100 * window_high:2.0f}")

if errors:
    fail(f"{errors} density limits missed")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"wrote {out_gds} in {time.time() - start:.0f} s")

# ============================================================================
# ovr_patch_gds.py : new routing into the late change's GDS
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
# Layers of the change
# ----------------------------------------------------------------------------

# GDS layer numbers that a metal-only change may alter, every datatype
ROUTING = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
           49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}
METALS  = [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]
VIAS    = {19: (8, 10), 29: (10, 30), 49: (30, 50), 66: (50, 67)}
FILL    = 22

# Old fill within this distance of changed metal is dropped and the window
# filled again. It is above the 0.42 um that fill keeps from metal and from
# other fill (MFil.c, MxFil.b), so no old square stays too close.
WINDOW_MARGIN = 1.0

# Half the widest gap between parts of a refill region that is closed
REFILL_CLOSE = 0.25

for name in ("base_stream", "base_gds", "in_gds", "top", "out_gds", "windows_gds"):
    if name not in globals():
        fail(f"missing -rd {name}=...")


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(top) is None:
        fail(f"no cell {top} in {path}")
    if layout.dbu != 0.001:
        fail(f"database unit {layout.dbu} um in {path}, expected 0.001 um")
    return layout


old = read(base_stream)
new = read(in_gds)
base = read(base_gds)
old_top = old.cell(top)
new_top = new.cell(top)
base_top = base.cell(top)
print(f"read the three layouts in {time.time() - start:.0f} s")


def routing(info):
    return info.layer in ROUTING


def layer_name(info):
    return f"{ROUTING.get(info.layer, 'layer')} {info.layer}/{info.datatype}"


# ----------------------------------------------------------------------------
# Differences between the two streams
# ----------------------------------------------------------------------------

# Both streams get the same layers, so that a layer in one alone shows up
# as shapes in one alone
for layout, other in ((old, new), (new, old)):
    for index in other.layer_indexes():
        info = other.get_info(index)
        if layout.find_layer(info.layer, info.datatype) is None:
            layout.layer(info.layer, info.datatype)

removed = {}
added = {}
removed_instances = []
added_instances = []
problems = []
state = {"cell": None, "layer": None}


def begin_cell(cell_a, cell_b):
    state["cell"] = cell_a.name if cell_a is not None else cell_b.name


def begin_layer(info, index_a, index_b):
    state["layer"] = pya.LayerInfo(info.layer, info.datatype)


# The differences come as temporary objects, so copies are kept
def shape_only(collection, side):
    def record(shape, prop_id):
        if state["cell"] != top:
            problems.append(f"cell {state['cell']} differs on {layer_name(state['layer'])} ({side})")
        elif not routing(state["layer"]):
            problems.append(f"{layer_name(state['layer'])} differs in {top} ({side}): {shape}")
        else:
            key = (state["layer"].layer, state["layer"].datatype)
            collection.setdefault(key, []).append((shape.dup(), prop_id))
    return record


def instance_only(collection, layout, side):
    def record(array, prop_id):
        name = layout.cell(array.cell_index).name
        if state["cell"] != top:
            problems.append(f"cell {state['cell']} differs in its instance of {name} ({side})")
        elif not name.startswith("VIA"):
            problems.append(f"instance of {name} at {array.trans} in {side} alone: cells must stay as they are")
        else:
            collection.append((array.dup(), prop_id))
    return record


def cell_only(side):
    def record(cell):
        if not cell.name.startswith("VIA"):
            problems.append(f"cell {cell.name} in {side} alone")
    return record


difference = pya.LayoutDiff()
difference.on_begin_cell(begin_cell)
difference.on_begin_layer(begin_layer)
difference.on_cell_in_a_only(cell_only("the late change's stream"))
difference.on_cell_in_b_only(cell_only("the change's stream"))
difference.on_dbu_differs(lambda dbu_a, dbu_b: problems.append(f"database units {dbu_a} and {dbu_b}"))
for kind in ("polygon", "box", "path", "text"):
    getattr(difference, f"on_{kind}_in_a_only")(shape_only(removed, "the late change's stream"))
    getattr(difference, f"on_{kind}_in_b_only")(shape_only(added, "the change's stream"))
difference.on_instance_in_a_only(instance_only(removed_instances, old, "the late change's stream"))
difference.on_instance_in_b_only(instance_only(added_instances, new, "the change's stream"))
difference.compare(old_top, new_top, pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames)

# A via cell may carry only the change's layers
for layout, arrays in ((old, removed_instances), (new, added_instances)):
    for array, _ in arrays:
        cell = layout.cell(array.cell_index)
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty() and not routing(layout.get_info(index)):
                problems.append(f"via {cell.name} at {array.trans} reaches {layer_name(layout.get_info(index))}")

if problems:
    for problem in problems[:50]:
        print(f"error: {problem}")
    fail(f"{len(problems)} differences that a metal-only change may not make")

shape_count = sum(len(shapes) for shapes in removed.values()) + sum(len(shapes) for shapes in added.values())
print(f"streams compared in {time.time() - start:.0f} s: {shape_count} shapes and "
      f"{len(removed_instances) + len(added_instances)} via instances differ")

# ----------------------------------------------------------------------------
# Routing swapped in the late change's GDS
# ----------------------------------------------------------------------------

def same_shape(shape, item):
    if isinstance(item, pya.Box):
        return shape.is_box() and shape.box == item
    if isinstance(item, pya.Path):
        return shape.is_path() and shape.path == item
    if isinstance(item, pya.Text):
        return shape.is_text() and shape.text == item
    return (shape.is_polygon() or shape.is_simple_polygon()) and shape.polygon == item


def same_via(ours, theirs):
    layers = set()
    for cell in (ours, theirs):
        layout = cell.layout()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
    for number, datatype in layers:
        regions = []
        for cell in (ours, theirs):
            index = cell.layout().find_layer(number, datatype)
            regions.append(pya.Region() if index is None else pya.Region(cell.shapes(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def erase_shape(shapes, item, prop_id, label):
    for shape in shapes.each_touching(item.bbox()):
        if shape.prop_id == prop_id and same_shape(shape, item):
            shapes.erase(shape)
            return
    fail(f"{label} {item} of the late change's stream is not in {base_gds}")


# The differences are applied sorted by net name and shape. LayoutDiff
# gives them in the order of their property IDs, which are memory addresses
# and change order with the size of the process's environment.
def properties_key(prop_id):
    return sorted(repr(pair) for pair in new.properties(prop_id))


for collection in (removed, added):
    for items in collection.values():
        items.sort(key=lambda entry: (properties_key(entry[1]), type(entry[0]).__name__, str(entry[0])))
for layout, arrays in ((old, removed_instances), (new, added_instances)):
    arrays.sort(key=lambda entry: (properties_key(entry[1]), layout.cell(entry[0].cell_index).name, str(entry[0])))

for (number, datatype), items in sorted(removed.items()):
    index = base.find_layer(number, datatype)
    if index is None:
        fail(f"no layer {number}/{datatype} in {base_gds}")
    for item, prop_id in items:
        erase_shape(base_top.shapes(index), item, prop_id, f"shape on {number}/{datatype}")

for (number, datatype), items in sorted(added.items()):
    shapes = base_top.shapes(base.layer(number, datatype))
    for item, prop_id in items:
        shapes.insert(item, prop_id)

# Instances are matched by via name and placement
for array, prop_id in removed_instances:
    name = old.cell(array.cell_index).name
    target = base.cell(name)
    if target is None:
        fail(f"no via cell {name} in {base_gds}")
    placed = array.dup()
    placed.cell_index = target.cell_index()
    match = None
    for instance in base_top.each_overlapping_inst(array.bbox(old)):
        if instance.cell_inst == placed and instance.prop_id == prop_id:
            match = instance
            break
    if match is None:
        fail(f"via {name} at {array.trans} of the late change's stream is not in {base_gds}")
    match.delete()

for array, prop_id in added_instances:
    source = new.cell(array.cell_index)
    target = base.cell(source.name)
    if target is None:
        target = base.create_cell(source.name)
        target.copy_tree(source)
    elif not same_via(target, source):
        fail(f"via {source.name} differs between {in_gds} and {base_gds}")
    placed = array.dup()
    placed.cell_index = target.cell_index()
    base_top.insert(placed, prop_id)

# Vias that nothing places any more
unused = [cell.cell_index() for cell in base.each_cell()
          if cell.name != top and cell.parent_cells() == 0 and cell.name.startswith("VIA")]
for index in unused:
    base.prune_cell(index, -1)
for cell in base.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")

# ----------------------------------------------------------------------------
# Changed routing, layer by layer
# ----------------------------------------------------------------------------

# The XOR of the two streams can only be non-empty where a shape or a via
# differs, so each layer is compared flat within those shapes alone.
candidates = {}
for collection in (removed, added):
    for key, items in collection.items():
        region = candidates.setdefault(key, pya.Region())
        for item, _ in items:
            if not isinstance(item, pya.Text):
                region.insert(item)
for layout, arrays in ((old, removed_instances), (new, added_instances)):
    for array, _ in arrays:
        cell = layout.cell(array.cell_index)
        for index in layout.layer_indexes():
            if cell.bbox(index).empty():
                continue
            info = layout.get_info(index)
            region = candidates.setdefault((info.layer, info.datatype), pya.Region())
            for placement in array.each_cplx_trans():
                region += pya.Region(cell.begin_shapes_rec(index)).transformed(placement)


def local(layout, key, area):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, layout.cell(top), index, area.extents().merged(), False)
    return pya.Region(shapes) & area


# The seal ring is in the late change's GDS alone
seal = base.find_layer(39, 0)
if seal is None:
    fail(f"no seal ring (EdgeSeal) in {base_gds}")
inside_seal = pya.Region(base_top.begin_shapes_rec(seal)).merged().holes()

changes = {}
print(f"{'layer':16s} {'removed':>8s} {'added':>8s} {'XOR um2':>10s}")
for key in sorted(candidates):
    area = candidates[key].merged()
    if area.is_empty():
        continue
    xor = local(old, key, area) ^ local(new, key, area)
    changes[key] = xor
    print(f"{layer_name(pya.LayerInfo(*key)):16s} {len(removed.get(key, [])):8d} {len(added.get(key, [])):8d}"
          f" {xor.area() * 1e-6:10.3f}")

    # The swap must give the change's own routing there
    check_area = area & inside_seal
    if not (local(base, key, check_area) ^ local(new, key, check_area)).is_empty():
        fail(f"{layer_name(pya.LayerInfo(*key))} after the swap differs from {in_gds}")

# ----------------------------------------------------------------------------
# Fill windows
# ----------------------------------------------------------------------------

# Each metal's window covers its own changes and those of the vias on
# either side. Old fill that touches it is dropped, and the dropped squares'
# places join the window that fill_metal.py fills again.
windows = pya.Layout()
windows.dbu = base.dbu
windows_top = windows.create_cell(top)
print(f"{'metal':8s} {'window um2':>11s} {'fill dropped':>13s} {'refill um2':>11s}")
for metal, number in METALS:
    changed = pya.Region()
    for (layer, datatype), xor in changes.items():
        if layer == number or number in VIAS.get(layer, ()):
            changed += xor
    window = changed.sized(um(WINDOW_MARGIN)).merged()
    dropped = pya.Region()
    index = base.find_layer(number, FILL)
    if index is not None and not window.is_empty():
        shapes = base_top.shapes(index)
        doomed = {}
        for polygon in window.each():
            near = pya.Region(polygon)
            for shape in shapes.each_touching(polygon.bbox()):
                if not pya.Region(shape.polygon).interacting(near).is_empty():
                    doomed[shape.polygon.to_s()] = shape
        for shape in doomed.values():
            dropped.insert(shape.polygon)
            shapes.erase(shape)
    # Gaps narrower than the fill spacing between parts of the region are
    # closed, since fill_metal.py fills each part up to its edge: on release
    # 1.3 a window and a dropped square 0.065 um apart took new squares
    # 0.30 um apart (MxFil.b wants 0.42).
    refill = (window + dropped).merged().sized(um(REFILL_CLOSE)).sized(-um(REFILL_CLOSE)).merged()
    if not refill.is_empty():
        windows_top.shapes(windows.layer(number, 0)).insert(refill)
    print(f"Metal{metal:<3d} {window.area() * 1e-6:11.3f} {dropped.count():13d} {refill.area() * 1e-6:11.3f}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
windows.write(windows_gds, save_options)
base.write(out_gds, save_options)
print(f"wrote {windows_gds} and {out_gds} in {time.time() - start:.0f} s")

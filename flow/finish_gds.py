# ============================================================================
# finish_gds.py : seal ring and metal fill into the top cell
# ============================================================================

import sys

import pya

# The kit's seal ring and fill scripts add them as cell instances. Sign-off
# holds the GDS to the database cell by cell, so their shapes are flattened
# into the design's top cell and the extra cells dropped.
layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"error: no cell {top} in {in_gds}")
    sys.exit(1)

# Shapes are copied into the top cell through each instance's transform,
# then the extra cells are deleted with all their instances at once;
# flattening 60,000 fill instances one by one took over ten minutes.
flattened = {}
extra_cells = set()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name != "sealring" and not name.endswith("_FILL_CELL"):
        continue
    flattened[name] = flattened.get(name, 0) + 1
    extra_cells.add(instance.cell_index)
    for placement in instance.cell_inst.each_cplx_trans():
        for layer in layout.layer_indexes():
            shapes = instance.cell.begin_shapes_rec(layer)
            while not shapes.at_end():
                top_cell.shapes(layer).insert(shapes.shape(), placement * shapes.trans())
                shapes.next()

if "sealring" not in flattened:
    print("error: no seal ring in the top cell")
    sys.exit(1)
fill_count = sum(count for name, count in flattened.items() if name != "sealring")
if fill_count == 0:
    print("error: no metal fill in the top cell")
    sys.exit(1)

for index in extra_cells:
    layout.prune_cell(index, -1)
for cell in layout.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        sys.exit(1)

for name in sorted(flattened):
    print(f"{name}: {flattened[name]} flattened")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"wrote {out_gds}")

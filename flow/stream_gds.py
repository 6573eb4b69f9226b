# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# DEF with named LEFs
# ----------------------------------------------------------------------------

# The technology's own LEF list is left aside: it counts from the DEF's
# folder, which holds no LEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cell views from LEF are emptied and replaced by the kit's layouts; the
# vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cell_gds)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# ----------------------------------------------------------------------------
# Via check
# ----------------------------------------------------------------------------

# Via1 to Via4 (GDS 19, 29, 49, 66) must be present, or the LEFs were lost
root = result.cell(top)
for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)):
    layer = result.find_layer(number, 0)
    count = 0
    if layer is not None:
        count = sum(1 for _ in root.begin_shapes_rec(layer))
    print(f"{name}: {count} shapes")
    if count == 0:
        errors += 1

if errors:
    print(f"{errors} errors; no GDS written")
    sys.exit(1)
result.write(out_gds)
print(f"wrote {out_gds}")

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

# Cell views from LEF are emptied and replaced by the kit's layouts and the
# partition's own; the vias that the DEF reader made are kept. A cell that
# comes again from a later file (the standard cells inside the partition)
# replaces the earlier copy, which has the same shapes.
lef_cells = []
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        lef_cells.append(cell.name)
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_gds.split():
    layout.read(name, gds_options)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Some of the SRAM's own leaf cells are empty in the kit; only cells that
# the DEF placed must have a layout.
errors = 0
for cell in result.each_cell():
    if cell.name in lef_cells and cell.is_empty():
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
# Without timestamps the same database streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_gds, save_options)
print(f"wrote {out_gds}")

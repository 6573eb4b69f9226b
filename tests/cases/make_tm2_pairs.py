# ============================================================================
# make_tm2_pairs.py : two-line TopMetal2 layouts for the spacing check
# ============================================================================

"""Writes tm2_close.gds and tm2_apart.gds: a 6 um line and a 2 um line,
both 100 um long, 4.5 um and 5.0 um apart."""

import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, space in (("tm2_close", 4.5), ("tm2_apart", 5.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(134, 0)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
    cell.shapes(layer).insert(db.DBox(0.0, 6.0 + space, 100.0, 8.0 + space))
    layout.write(str(out / f"{name}.gds"))
    print(f"make_tm2_pairs: {out / name}.gds, {space} um apart")

# ============================================================================
# long_gate_wire.py : GDS with an antenna the strict deck must flag
# ============================================================================

# One sg13g2_inv_1 whose input pin carries a 300 um Metal2 strip and no
# diode, about 500 times its gate area. Written for the kit's antenna deck
# made strict as the sign-off tool's closing notes give it.
#
#   $PYTHON_EXE tests/cases/antenna_strict/long_gate_wire.py OUT.gds

import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
library = pya.Layout()
library.read(kit)

layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell("long_gate_wire")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))

# Input pin by its Metal1 label
metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)
labels = [shape.text.trans.disp for index in layout.layer_indexes() if layout.get_info(index).layer == 8
          for shape in inverter.shapes(index).each() if shape.is_text() and shape.text.string == "A"]
if len(labels) != 1:
    sys.exit(f"expected one Metal1 label A in sg13g2_inv_1, found {len(labels)}")
x, y = labels[0].x, labels[0].y

top.shapes(via1).insert(pya.Box(x - 95, y - 95, x + 95, y + 95))
top.shapes(metal1).insert(pya.Box(x - 150, y - 150, x + 150, y + 150))
top.shapes(metal2).insert(pya.Box(x - 250, y - 250, x + 300250, y + 250))
layout.write(sys.argv[1])

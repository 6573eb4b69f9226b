# ============================================================================
# views_model_host_clk_late.py : top timing models with host_clk 100 ps late
# ============================================================================

"""Copies each corner's frontage_ecr timing model from a views folder to a
new folder with every cell_rise value of host_clk's arc raised by 0.1 ns,
so that the model check must find host_clk 100 ps late."""

import re
import sys
from pathlib import Path

SHIFT = 0.1

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for corner in ("slow", "typ", "fast"):
    name = f"frontage_ecr_{corner}.lib"
    text = (source / name).read_text()
    pin = re.search(r'^    pin\("host_clk"\) \{\n.*?^    \}\n', text, flags=re.M | re.S)
    if pin is None:
        sys.exit(f"views_model_host_clk_late: no pin host_clk in {source / name}")
    block, count = re.subn(
        r'(cell_rise\(\w+\) \{\n\s*index_1\([^)]*\);\n\s*values\(")([^"]+)',
        lambda found: found.group(1) + ",".join(f"{float(value) + SHIFT:.5f}"
                                                for value in found.group(2).split(",")),
        pin.group(0))
    if count != 1:
        sys.exit(f"views_model_host_clk_late: {count} cell_rise tables at host_clk in {source / name}, expected one")
    (target / name).write_text(text[:pin.start()] + block + text[pin.end():])
    print(f"views_model_host_clk_late: {target / name}, host_clk cell_rise plus {SHIFT} ns")

# ============================================================================
# sram_read_late_macro.py : one SRAM clocked through a delay cell
# ============================================================================

# Run as: openroad -python -no_init -no_splash -exit sram_read_late_macro.py DATABASE COPY
# The buffer that drives A_CLK of the first macro, by name, becomes the
# kit's slowest delay cell and the copy is written. The cell keeps the
# buffer's pins and nets, so sign-off's parasitics still fit the copy.

import sys

import odb

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DELAY = "sg13g2_dlygate4sd3_1"


def signal_pins(master):
    return sorted(term.getName() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python sram_read_late_macro.py DATABASE COPY")
    source, copy = sys.argv[1:]

    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        raise SystemExit(f"late macro: cannot read {source}")
    block = db.getChip().getBlock()
    delay = db.findMaster(DELAY)
    if delay is None:
        raise SystemExit(f"late macro: no {DELAY} in {source}")

    # First macro and the driver of its clock pin
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == MASTER),
                    key=lambda inst: inst.getName())
    if not macros:
        raise SystemExit(f"late macro: no {MASTER} in {source}")
    macro = macros[0]
    clock = macro.findITerm("A_CLK")
    net = clock.getNet() if clock else None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1:
        raise SystemExit(f"late macro: A_CLK of {macro.getName()} has {len(drivers)} drivers")
    buffer = drivers[0].getInst()
    before = buffer.getMaster()
    if signal_pins(before) != signal_pins(delay):
        raise SystemExit(f"late macro: {buffer.getName()} is a {before.getName()}, whose pins differ from {DELAY}'s")

    if not buffer.swapMaster(delay):
        raise SystemExit(f"late macro: {buffer.getName()} cannot become a {DELAY}")
    odb.write_db(db, copy)
    print(f"late macro: {macro.getName()} {buffer.getName()} {before.getName()} {DELAY}")


main()

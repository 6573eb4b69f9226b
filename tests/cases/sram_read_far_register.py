# ============================================================================
# sram_read_far_register.py : one SRAM read register moved away
# ============================================================================

# Run as: openroad -python -no_init -no_splash -exit sram_read_far_register.py DATABASE COPY
# The read register of the lowest DOUT bit of the first macro, by name, is
# moved 500 um away from its pin and the copy is written.

import sys

import odb

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SHIFT_UM = 500


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def pin_centre(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        raise SystemExit(f"far register: {iterm.getInst().getName()} has no pin shape")
    return x, y


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python sram_read_far_register.py DATABASE COPY")
    source, copy = sys.argv[1:]

    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        raise SystemExit(f"far register: cannot read {source}")
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    # First macro and its lowest DOUT bit with a register on D
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == MASTER),
                    key=lambda inst: inst.getName())
    if not macros:
        raise SystemExit(f"far register: no {MASTER} in {source}")
    douts = sorted((iterm for iterm in macros[0].getITerms() if iterm.getMTerm().getName().startswith("A_DOUT")),
                   key=lambda iterm: int(iterm.getMTerm().getName().split("[")[1].rstrip("]")))
    target = None
    for dout in douts:
        net = dout.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "D"] if net else []
        if len(loads) == 1:
            target = (dout, loads[0])
            break
    if target is None:
        raise SystemExit(f"far register: no DOUT pin of {macros[0].getName()} drives a D pin")
    dout, load = target
    register = load.getInst()

    # Shift along the axis that leads away from the pin and stays in the core
    core = block.getCoreArea()
    start = pin_centre(dout)
    x, y = register.getLocation()
    shift = SHIFT_UM * dbu
    width, height = register.getMaster().getWidth(), register.getMaster().getHeight()
    chosen = None
    for dx, dy in ((-shift, 0), (shift, 0), (0, -shift), (0, shift)):
        new_x, new_y = x + dx, y + dy
        inside = (core.xMin() <= new_x and new_x + width <= core.xMax()
                  and core.yMin() <= new_y and new_y + height <= core.yMax())
        gain = distance(start, (pin_centre(load)[0] + dx, pin_centre(load)[1] + dy)) - distance(start, pin_centre(load))
        if inside and gain == shift:
            chosen = (new_x, new_y)
            break
    if chosen is None:
        raise SystemExit(f"far register: {register.getName()} cannot move {SHIFT_UM} um away inside the core")
    register.setLocation(*chosen)

    odb.write_db(db, copy)
    after = distance(start, pin_centre(load)) / dbu
    print(f"far register: {register.getName()} {chosen[0] / dbu:.3f} {chosen[1] / dbu:.3f} {after:.3f}")


main()

# ============================================================================
# pad_list.py : pad list and QFN-64 bond map of the routed top
# ============================================================================

# Run as: openroad -python -no_splash -exit flow/pad_list.py DATABASE OUTPUT
# The database is only read, never written.

import csv
import sys

import odb

PINS_PER_SIDE = 16
SIDES         = ["West", "South", "East", "North"]
DOWN_BONDED   = {"VSS", "IOVSS"}
COLUMNS       = ["pin", "pad", "signal", "side", "cell",
                 "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"]


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def signal_of(pad):
    # A signal pad carries its port on pin pad, a supply pad its own supply
    # on the pin that its cell's name gives (sg13g2_IOPadIOVdd on iovdd)
    master = pad.getMaster().getName()
    iterm = pad.findITerm("pad")
    if iterm is None:
        iterm = pad.findITerm(master[len("sg13g2_IOPad"):].lower())
    if iterm is None or iterm.getNet() is None:
        raise SystemExit("pad_list: %s has no pad or supply net" % pad.getName())
    net = iterm.getNet()
    ports = [bterm.getName() for bterm in net.getBTerms()]
    if master in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA") and len(ports) != 1:
        raise SystemExit("pad_list: %s is on %d ports" % (pad.getName(), len(ports)))
    return ports[0] if ports else net.getName()


def side_of(point, die):
    # Nearest die edge
    x, y = point
    distances = {"West": x, "South": y, "East": die - x, "North": die - y}
    return min(distances, key=distances.get)


def along(point, side, die):
    # Distance from the start of the side, counter-clockwise seen from the
    # top: west runs north to south, south west to east, east south to north
    # and north east to west
    x, y = point
    return {"West": die - y, "South": x, "East": y, "North": die - x}[side]


def pin_slots(positions, die):
    """Order-preserving choice of distinct slots 0 to 15 for pads at the
    given distances along a side, least total offset from the slot centres.
    The package pins of a side are taken as spread evenly over the die side."""
    wanted = [position / die * PINS_PER_SIDE - 0.5 for position in positions]
    count = len(wanted)
    if count > PINS_PER_SIDE:
        raise SystemExit("pad_list: %d bonded pads on one side" % count)
    infinity = float("inf")
    cost = [[infinity] * (PINS_PER_SIDE + 1) for _ in range(count + 1)]
    choice = [[False] * (PINS_PER_SIDE + 1) for _ in range(count + 1)]
    for slot in range(PINS_PER_SIDE + 1):
        cost[0][slot] = 0.0
    for index in range(1, count + 1):
        for slot in range(1, PINS_PER_SIDE + 1):
            skip = cost[index][slot - 1]
            take = cost[index - 1][slot - 1] + abs(wanted[index - 1] - (slot - 1))
            cost[index][slot] = min(skip, take)
            choice[index][slot] = take <= skip
    slots = []
    slot = PINS_PER_SIDE
    for index in range(count, 0, -1):
        while not choice[index][slot]:
            slot -= 1
        slots.append(slot - 1)
        slot -= 1
    return slots[::-1]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python flow/pad_list.py DATABASE OUTPUT")
    database, output = sys.argv[1:]

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        raise SystemExit("pad_list: cannot read %s" % database)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    die_box = block.getDieArea()
    die = die_box.dx() / float(dbu)
    if die_box.dx() != die_box.dy():
        raise SystemExit("pad_list: the die is not square")

    # Pads and bond pads
    pads, bonds = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_IOPad"):
            pads.append(inst)
        elif name.startswith("bondpad"):
            bonds.append(inst)
    if len(bonds) != len(pads):
        raise SystemExit("pad_list: %d pads but %d bond pads" % (len(pads), len(bonds)))

    # Each pad's bond pad is the nearest one, and no bond pad serves two
    rows = []
    taken = set()
    for pad in pads:
        point = centre(pad, dbu)
        bond = min(bonds, key=lambda inst: (centre(inst, dbu)[0] - point[0]) ** 2
                                         + (centre(inst, dbu)[1] - point[1]) ** 2)
        if bond.getName() in taken:
            raise SystemExit("pad_list: %s is the nearest bond pad of two pads" % bond.getName())
        taken.add(bond.getName())
        side = side_of(point, die)
        rows.append({"pad": pad.getName(), "signal": signal_of(pad), "side": side,
                     "cell": pad.getMaster().getName(), "point": point,
                     "bond": centre(bond, dbu), "along": along(point, side, die)})

    # Pins, counter-clockwise from the north end of the west side
    pins = {}
    down_bonds = []
    for number, side in enumerate(SIDES):
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"])
        bonded = [row for row in on_side if row["signal"] not in DOWN_BONDED]
        down_bonds += [row for row in on_side if row["signal"] in DOWN_BONDED]
        slots = pin_slots([row["along"] for row in bonded], die)
        for row, slot in zip(bonded, slots):
            pins[number * PINS_PER_SIDE + slot + 1] = row

    with open(output, "w", newline="") as channel:
        channel.write("# written by flow/pad_list.py from %s\n" % database)
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pin in range(1, 4 * PINS_PER_SIDE + 1):
            side = SIDES[(pin - 1) // PINS_PER_SIDE]
            row = pins.get(pin)
            if row is None:
                writer.writerow([pin, "", "not connected", side, "", "", "", "", ""])
            else:
                writer.writerow(line(pin, row))
        for row in down_bonds:
            writer.writerow(line("EP", row))
    print("pad_list: %d pads, %d pins bonded, %d down-bonds, written to %s"
          % (len(rows), len(pins), len(down_bonds), output))


def line(pin, row):
    return [pin, row["pad"], row["signal"], row["side"], row["cell"],
            "%.3f" % row["point"][0], "%.3f" % row["point"][1],
            "%.3f" % row["bond"][0], "%.3f" % row["bond"][1]]


main()

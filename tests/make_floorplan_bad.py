#!/usr/bin/env python3
# ============================================================================
# make_floorplan_bad.py : writes the floorplan check's bad case
# ============================================================================

# Reads the facts of a placed top (check_floorplan.py --dump), shrinks them
# and breaks them in three places: u_map1 moved to 20 um east of the
# partition with its pins still facing west, the tx_en pad moved to the east
# side, and chain 2 ending on the first stage of a synchroniser.

import argparse
import json

SYNCHRONISER = "u_core.u_regfile.u_write_sync.sync_stage1"


def merged_rows(rows):
    # Rows of one x span that touch are joined into one rectangle
    rows = sorted(rows, key=lambda row: (row[0], row[2], row[1]))
    merged = []
    for row in rows:
        last = merged[-1] if merged else None
        if last and last[0] == row[0] and last[2] == row[2] and abs(last[3] - row[1]) < 1e-3:
            last[3] = row[3]
        else:
            merged.append(list(row))
    return merged


def lumped_cells(cells, macros, core):
    # One cell per strip (west, channel, east) and one for the rest, each at
    # its cells' centroid with their total area
    srams = [macro for macro in macros if macro["name"] != "u_core.u_corr"]
    lefts = sorted({round(macro["box"][0], 1) for macro in srams})
    rights = sorted({round(macro["box"][2], 1) for macro in srams})
    strips = [(core[0], lefts[0]), (rights[1], lefts[2]), (rights[-1], core[2])]
    groups = [[] for _ in range(len(strips) + 1)]
    for cell in cells:
        index = next((number for number, (left, right) in enumerate(strips) if left <= cell[0] < right),
                     len(strips))
        groups[index].append(cell)
    lumps = []
    for group in groups:
        area = sum(cell[2] for cell in group)
        if area:
            lumps.append([round(sum(cell[0] * cell[2] for cell in group) / area, 2),
                          round(sum(cell[1] * cell[2] for cell in group) / area, 2), round(area, 2)])
    return lumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="facts of a placed top")
    parser.add_argument("bad", help="bad case to write")
    args = parser.parse_args()

    facts = json.load(open(args.facts))
    facts.pop("topmetal2", None)
    facts["rows"] = merged_rows(facts["rows"])
    facts["cells"] = lumped_cells(facts["cells"], facts["macros"], facts["core"])

    macros = {macro["name"]: macro for macro in facts["macros"]}
    partition = macros["u_core.u_corr"]["box"]
    moved = macros["u_core.u_map1.u_macro"]
    width = moved["box"][2] - moved["box"][0]
    moved["box"][0] = partition[2] + 20.0
    moved["box"][2] = moved["box"][0] + width

    die = facts["die"]
    for pad in facts["pads"]:
        if pad["port"] == "tx_en":
            x0, y0, x1, y1 = pad["box"]
            pad["box"] = [die[2] - (y1 - y0) - die[1] - y0, 1000.0, die[2] - die[1] - y0, 1000.0 + (x1 - x0)]

    facts["chains"][2]["last"] = SYNCHRONISER
    facts["chains"][2]["ends_on_first_stage"] = True

    with open(args.bad, "w") as handle:
        json.dump(facts, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()

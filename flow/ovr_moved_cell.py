# ============================================================================
# ovr_moved_cell.py : GDS copy with one standard cell moved
# ============================================================================

import argparse
import sys

import klayout.db as db

SITE  = 0.48      # CoreSite width, um
ACTIV = (1, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    activ = layout.find_layer(*ACTIV)
    if top is None or activ is None:
        print(f"error: no cell {args.top} or no Activ in {args.gds}")
        sys.exit(1)

    # The logic cell nearest the die's centre, fillers and decaps aside
    centre = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or name.startswith(("sg13g2_fill", "sg13g2_decap")) \
                or instance.cell.bbox(activ).empty():
            continue
        distance = instance.bbox().center().distance(centre)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        print(f"error: no standard cell in {args.top}")
        sys.exit(1)

    instance = chosen[1]
    before = instance.dbbox()
    instance.transform(db.DTrans(SITE, 0.0))
    footprint = before + instance.dbbox()
    print(f"moved: {instance.cell.name} from ({before.left:.2f}, {before.bottom:.2f}) by {SITE} um along x")
    print(f"footprint: {footprint.left:.3f} {footprint.bottom:.3f} {footprint.right:.3f} {footprint.top:.3f}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

# ============================================================================
# tm2_spacing.py : wide TopMetal2 spacing over long parallel runs
# ============================================================================

"""Where a TopMetal2 line wider than 5 um runs beside another TopMetal2
line for more than 50 um, the two must be at least 5 um apart (the kit's
TM2.bR). Drawn metal and fill are read together, straps and rings alike."""

import argparse
import sys

import klayout.db as db

LAYERS = [(134, 0), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", help="default: the single top cell")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    # TopMetal2, flat and merged
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"cannot run: {error}\nTopMetal2 spacing: FAIL")
        sys.exit(1)
    tops = [layout.cell(args.cell)] if args.cell else layout.top_cells()
    if len(tops) != 1 or tops[0] is None:
        print(f"cannot run: {len(tops)} top cells in {args.gds}\nTopMetal2 spacing: FAIL")
        sys.exit(1)
    top = tops[0]
    metal = db.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print(f"cannot run: no TopMetal2 in {top.name}\nTopMetal2 spacing: FAIL")
        sys.exit(1)

    # Parts wider than 5 um survive an opening by half that width and one unit
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # Facing edges closer than 5 um over more than 50 um, one of them wide
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    faults = []
    for pair in pairs.each():
        if any(not db.Edges([edge]).interacting(wide).is_empty() for edge in (pair.first, pair.second)):
            faults.append(pair)

    print(f"TopMetal2 in {top.name}: {metal.count()} merged shapes, {wide.count()} wide parts, "
          f"{pairs.count()} close runs over {RUN_UM:g} um, {len(faults)} beside a wide line")
    for pair in faults[:20]:
        box = pair.bbox().to_dtype(dbu)
        print(f"too close: {pair.distance() * dbu:.3f} um at ({box.left:.2f}, {box.bottom:.2f})"
              f"-({box.right:.2f}, {box.top:.2f})")
    if args.expect_fail:
        if not faults:
            print("TopMetal2 spacing: FAIL (the bad input was not caught)")
            sys.exit(1)
        print("TopMetal2 spacing: the bad input failed as expected")
        return
    if faults:
        print("TopMetal2 spacing: FAIL")
        sys.exit(1)
    print("TopMetal2 spacing: every wide line at least 5 um from its long neighbours")


if __name__ == "__main__":
    main()

# ============================================================================
# check_base_layers.py : layers outside the change held against a reference
# ============================================================================

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# GDS layer numbers that a metal-only change may alter (Metal1 to Metal5,
# Via1 to Via4). Every other layer must equal the reference's.
ROUTING = {8, 19, 10, 29, 30, 49, 50, 66, 67}

# Without these in the reference the check has nothing to hold
REQUIRED = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (125, 0): "TopVia1",
            (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2", (39, 0): "EdgeSeal"}

MAX_THREADS   = 4
TILE          = 250.0
TEXT_PROPERTY = 1


class CannotRun(Exception):
    pass


def layer_names(path):
    names = {}
    if path is None:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer names in {path}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        try:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
        except ValueError:
            continue
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{len(tops)} top cells in {path}")
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes per layer as if flattened, and the layers that hold texts."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    with_texts = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        total = 0
        for index, count in multiplicity.items():
            shapes = layout.cell(index).shapes(layer)
            if shapes.is_empty():
                continue
            total += count * shapes.size()
            if next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                with_texts.add(key)
        counts[key] = counts.get(key, 0) + total
    return counts, with_texts


def text_marks(layout, top, key, store):
    """Texts as tiny boxes that carry their string."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, TEXT_PROPERTY)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDS of the change")
    parser.add_argument("--reference", required=True, help="GDS whose layers it must keep")
    parser.add_argument("--top", help="default: the single top cell")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=TILE, help="tile side in um")
    parser.add_argument("--layer-names", help="the kit's .lyp, for the table")
    parser.add_argument("--all-layers", action="store_true", help="Metal1 to Metal5 and Via1 to Via4 as well")
    parser.add_argument("--report", help="table and verdict written here too")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--expect-within", help="X1 Y1 X2 Y2 in um: the bad input's differences lie there")
    args = parser.parse_args()

    lines = []

    def emit(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(code):
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(code)

    start = time.time()
    try:
        if not 1 <= args.threads <= MAX_THREADS:
            raise CannotRun(f"{args.threads} threads asked, at most {MAX_THREADS} allowed")
        within = None
        if args.expect_within:
            try:
                within = db.DBox(*[float(value) for value in args.expect_within.split()])
            except (TypeError, ValueError):
                raise CannotRun(f"cannot read the box '{args.expect_within}'")
        names = layer_names(args.layer_names)
        changed, changed_top = read(args.gds, args.top)
        reference, reference_top = read(args.reference, args.top or changed_top.name)
        if changed_top.name != reference_top.name:
            raise CannotRun(f"top cells {changed_top.name} and {reference_top.name} differ")
        if changed.dbu != reference.dbu:
            raise CannotRun(f"database units {changed.dbu} and {reference.dbu} um differ")
        emit(f"read {args.gds} and {args.reference} in {time.time() - start:.0f} s")

        changed_counts, changed_texts = flat_counts(changed, changed_top)
        reference_counts, reference_texts = flat_counts(reference, reference_top)
        for key, name in REQUIRED.items():
            if reference_counts.get(key, 0) == 0:
                raise CannotRun(f"no {name} ({key[0]}/{key[1]}) in {args.reference}")

        keys = {key for counts in (changed_counts, reference_counts) for key, count in counts.items() if count}
        if not args.all_layers:
            keys = {key for key in keys if key[0] not in ROUTING}
        keys = sorted(keys)

        # Flat XOR of each layer that both hold, tile by tile
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.dbu = reference.dbu
        processor.tile_size(args.tile, args.tile)
        results = {}
        for number, key in enumerate(keys):
            if not (changed_counts.get(key, 0) and reference_counts.get(key, 0)):
                continue
            processor.input(f"a{number}", changed, changed_top.cell_index(), changed.find_layer(*key))
            processor.input(f"b{number}", reference, reference_top.cell_index(), reference.find_layer(*key))
            results[key] = db.Region()
            processor.output(f"x{number}", results[key])
            processor.queue(f"_output(x{number}, a{number} ^ b{number})")
        xor_start = time.time()
        processor.execute("base layer XOR")
        emit(f"XOR of {len(results)} layers in {time.time() - xor_start:.0f} s on {args.threads} threads,"
             f" {args.tile:g} um tiles")

        # Texts are compared in deep mode, which gives the flat result in
        # seconds. Flat, the four million labels of TEXT took minutes.
        text_start = time.time()
        store = db.DeepShapeStore()
        store.threads = args.threads
        same = db.PropertyConstraint.SamePropertiesConstraint
        text_faults = {}
        text_layers = [key for key in keys if key in changed_texts or key in reference_texts]
        for key in text_layers:
            ours = text_marks(changed, changed_top, key, store)
            theirs = text_marks(reference, reference_top, key, store)
            count = ours.not_(theirs, same).count() + theirs.not_(ours, same).count()
            if count:
                text_faults[key] = count
        emit(f"texts of {len(text_layers)} layers in {time.time() - text_start:.0f} s")
    except CannotRun as error:
        emit(f"cannot run: {error}")
        emit("base layers: FAIL (the check could not run)")
        finish(1)
    except Exception as error:
        emit(f"cannot run: {type(error).__name__}: {error}")
        emit("base layers: FAIL (the check could not run)")
        finish(1)

    # ------------------------------------------------------------------------
    # Table and verdict
    # ------------------------------------------------------------------------

    dbu = reference.dbu
    faults = []
    spread = db.DBox()
    emit(f"{'layer':8s} {'name':22s} {'shapes':>10s} {'reference':>10s} {'XOR um2':>10s}  result")
    for key in keys:
        ours, theirs = changed_counts.get(key, 0), reference_counts.get(key, 0)
        label = f"{key[0]}/{key[1]}"
        if not ours or not theirs:
            result = "absent in the change" if not ours else "absent in the reference"
            area = "-"
        else:
            xor = results[key]
            area = f"{xor.area() * dbu * dbu:10.3f}"
            result = "equal" if ours == theirs else "shape counts differ"
            if not xor.is_empty():
                box = xor.bbox().to_dtype(dbu)
                spread += box
                result = f"differs within ({box.left:.2f}, {box.bottom:.2f})-({box.right:.2f}, {box.top:.2f})"
        if key in text_faults:
            result = f"{text_faults[key]} texts differ" + ("" if result == "equal" else f", {result}")
        if result != "equal":
            faults.append(label)
        emit(f"{label:8s} {names.get(key, ''):22s} {ours:10d} {theirs:10d} {area:>10s}  {result}")

    scope = "every layer" if args.all_layers else "every layer but Metal1 to Metal5 and Via1 to Via4"
    emit(f"compared {len(keys)} layers ({scope}) in {time.time() - start:.0f} s")
    if faults:
        emit(f"base layers: FAIL ({len(faults)} of {len(keys)} layers differ: {', '.join(faults)})")
    else:
        emit(f"base layers: PASS ({len(keys)} layers equal to {args.reference})")

    if args.expect_fail:
        absent = [key for key in keys if not (changed_counts.get(key, 0) and reference_counts.get(key, 0))]
        if spread.empty() or absent or text_faults:
            emit("base layers: FAIL (the bad input was not caught for the expected reason)")
            finish(1)
        if within is not None and not (within.contains(spread.p1) and within.contains(spread.p2)):
            emit(f"base layers: FAIL (differences at {spread} reach outside {within})")
            finish(1)
        emit("base layers: the bad input failed as expected")
        finish(0)
    finish(1 if faults else 0)


if __name__ == "__main__":
    main()

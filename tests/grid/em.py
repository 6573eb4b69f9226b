# ============================================================================
# em.py : DC current density of the supply grid
# ============================================================================

"""Each row of an analyze_power_grid current file is a resistor between two
nodes, in um and amperes. A wire's current is held to its layer's
DCCURRENTDENSITY per um of the shape's width across the current, and a
via's to its cut layer's limit per cut, its resistors' currents summed."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10.0
EPSILON = 1e-3

# The drop analysis puts a via's nodes on the grid of the wires it joins,
# which can fall a few microns outside the via's own box (at the SRAMs'
# Metal5 straps, up to 1.2 um from it). A via resistor with
# no via at either end goes to the nearest via of its pair within this
# distance, and the check cannot run if there is none.
VIA_REACH = 5.0


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# Layer order and limits; a width or cut-area table is not read, so a layer
# with one fails where it is used.
def read_lef(path):
    order, limits, layer = [], {}, None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = {"name": words[1], "type": None}
        elif words[0] == "TYPE" and layer:
            layer["type"] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append((layer["name"], words[1]))
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer["name"]:
            layer = None
        elif words[0] == "DCCURRENTDENSITY" and layer:
            found = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", " ".join(words))
            limits[layer["name"]] = float(found.group(1)) if found else None
    return order, limits


def cut_between(order, lower, upper):
    names = [name for name, _ in order]
    low, high = names.index(lower), names.index(upper)
    cuts = [name for name, kind in order[low + 1:high] if kind == "CUT"]
    if len(cuts) != 1:
        raise CannotRun(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Shapes:
    def __init__(self, path):
        self.bins = defaultdict(list)
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
                shape = {"kind": row["kind"], "layer": row["layer"], "box": box, "cuts": int(row["cuts"]),
                         "net": row["net"], "current": 0.0}
                for layer in row["layer"].split("-"):
                    for key in self.keys(layer, box):
                        self.bins[key].append(shape)

    @staticmethod
    def keys(layer, box):
        for x in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for y in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                yield layer, x, y

    def near(self, layer, point, pair, reach):
        best, best_distance = None, reach
        for x in range(math.floor((point[0] - reach) / BIN), math.floor((point[0] + reach) / BIN) + 1):
            for y in range(math.floor((point[1] - reach) / BIN), math.floor((point[1] + reach) / BIN) + 1):
                for shape in self.bins.get((layer, x, y), []):
                    if shape["kind"] != "via" or shape["layer"] != pair:
                        continue
                    box = shape["box"]
                    distance = math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]),
                                          max(box[1] - point[1], 0.0, point[1] - box[3]))
                    if distance <= best_distance:
                        best, best_distance = shape, distance
        return best, best_distance

    def at(self, layer, point, kind=None):
        key = (layer, math.floor(point[0] / BIN), math.floor(point[1] / BIN))
        return [shape for shape in self.bins.get(key, []) if (kind is None or shape["kind"] == kind)
                and shape["box"][0] - EPSILON <= point[0] <= shape["box"][2] + EPSILON
                and shape["box"][1] - EPSILON <= point[1] <= shape["box"][3] + EPSILON]


def across(box, start, end):
    width, height = box[2] - box[0], box[3] - box[1]
    if abs(start[1] - end[1]) < EPSILON and abs(start[0] - end[0]) >= EPSILON:
        return height
    if abs(start[0] - end[0]) < EPSILON and abs(start[1] - end[1]) >= EPSILON:
        return width
    return min(width, height)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", type=Path, nargs="+", help="ir/NET.current.csv")
    parser.add_argument("--shapes", type=Path, required=True, help="from supply_shapes.tcl")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    problems, over, worst = [], [], {}
    inside_cells = 0
    nearby = []
    try:
        order, limits = read_lef(args.lef)
        layers = [name for name, _ in order]
        shapes = Shapes(args.shapes)
        for path in args.currents:
            rows = 0
            with open(path) as stream:
                reader = csv.reader(stream)
                if [word.strip() for word in next(reader, [])] != HEADER:
                    raise CannotRun(f"{path}: header is not {','.join(HEADER)}")
                for number, row in enumerate(reader, 2):
                    try:
                        lower, x0, y0, upper, x1, y1, amperes = (row[0].strip(), float(row[1]), float(row[2]),
                                                                  row[3].strip(), float(row[4]), float(row[5]),
                                                                  abs(float(row[6])))
                        if lower not in layers or upper not in layers or len(row) != 7:
                            raise ValueError
                    except (ValueError, IndexError):
                        problems.append(f"{path}:{number}: line not understood: {','.join(row)}")
                        continue
                    rows += 1
                    start, end = (x0, y0), (x1, y1)

                    # Wire: the narrowest shape that holds the resistor
                    if lower == upper:
                        found = [shape for shape in shapes.at(lower, start) if shape in shapes.at(lower, end)
                                 and shape["kind"] != "cell"]
                        found = found or [shape for shape in shapes.at(lower, start) + shapes.at(lower, end)
                                          if shape["kind"] != "cell"]
                        if not found and shapes.at(lower, start, "cell") and shapes.at(lower, end, "cell"):
                            inside_cells += 1
                            continue
                        if not found:
                            problems.append(f"{path}:{number}: no {lower} shape at {start} or {end}")
                            continue
                        width = min(across(shape["box"], start, end) for shape in found)
                        limit = limits.get(lower)
                        if limit is None:
                            raise CannotRun(f"{args.lef}: no single DCCURRENTDENSITY for {lower}")
                        density = amperes * 1000.0 / width
                        ratio = density / limit
                        if ratio > worst.get(lower, (0.0,))[0]:
                            worst[lower] = (ratio, f"{density:.3f} mA/um over {width:.3f} um at {start}")
                        if ratio > 1.0:
                            over.append((ratio, f"{path.name} {lower} {start}-{end}: {density:.3f} mA/um "
                                                f"over {width:.3f} um, limit {limit:g}"))
                        continue

                    # Via: the resistor's current goes to the via that holds an end
                    if layers.index(lower) > layers.index(upper):
                        lower, upper, start, end = upper, lower, end, start
                    pair = f"{lower}-{upper}"
                    found = [shape for shape in shapes.at(upper, end, "via") + shapes.at(lower, start, "via")
                             if shape["layer"] == pair]
                    # Macros' own pins on those layers, as for wires
                    if not found and shapes.at(lower, start, "cell") and shapes.at(upper, end, "cell"):
                        inside_cells += 1
                        continue
                    if not found:
                        candidates = [shapes.near(lower, start, pair, VIA_REACH),
                                      shapes.near(upper, end, pair, VIA_REACH)]
                        candidates = [item for item in candidates if item[0] is not None]
                        if candidates:
                            shape, distance = min(candidates, key=lambda item: item[1])
                            nearby.append(distance)
                            found = [shape]
                    if not found:
                        problems.append(f"{path}:{number}: no {pair} via at {start} or {end}"
                                        f" nor within {VIA_REACH} um")
                        continue
                    found[0]["current"] += amperes
            if rows == 0:
                raise CannotRun(f"{path}: no resistors")

        # Vias, per cut
        seen = set()
        for shape in (shape for group in shapes.bins.values() for shape in group):
            if shape["kind"] != "via" or id(shape) in seen or shape["current"] == 0.0:
                continue
            seen.add(id(shape))
            lower, upper = shape["layer"].split("-")
            cut = cut_between(order, lower, upper)
            limit = limits.get(cut)
            if limit is None:
                raise CannotRun(f"{args.lef}: no single DCCURRENTDENSITY for {cut}")
            if shape["cuts"] <= 0:
                raise CannotRun(f"{shape['layer']} via at {shape['box'][:2]} has no cuts")
            per_cut = shape["current"] * 1000.0 / shape["cuts"]
            ratio = per_cut / limit
            if ratio > worst.get(cut, (0.0,))[0]:
                worst[cut] = (ratio, f"{per_cut:.3f} mA per cut of {shape['cuts']} at {shape['box'][:2]}")
            if ratio > 1.0:
                over.append((ratio, f"{shape['net']} {cut} at {shape['box'][:2]}: {per_cut:.3f} mA per cut "
                                    f"of {shape['cuts']}, limit {limit:g}"))
    except (CannotRun, OSError, KeyError, ValueError) as error:
        problems.append(str(error))

    # Report
    print(f"{'layer':12}{'worst_of_limit':>16}  where")
    for layer in sorted(worst, key=lambda name: layers.index(name)):
        ratio, where = worst[layer]
        print(f"{layer:12}{ratio * 100:>15.1f}%  {where}")
    if inside_cells:
        print(f"note: {inside_cells} resistors lie in the supply pins of standard cells, pads or macros "
              "and are not judged")
    if nearby:
        print(f"note: {len(nearby)} via resistors were given to the nearest via of their pair, "
              f"at most {max(nearby):.2f} um from a node")
    for text in problems[:20]:
        print(f"cannot run: {text}")
    if len(problems) > 20:
        print(f"cannot run: {len(problems) - 20} more")
    over.sort(reverse=True)
    for _, text in over[:20]:
        print(f"over: {text}")
    if args.expect_fail:
        if problems or not over:
            print("current density: FAIL (the bad input was not caught)")
            sys.exit(1)
        print(f"current density: the bad input failed as expected ({len(over)} over)")
        return
    if problems or over:
        print("current density: FAIL")
        sys.exit(1)
    print("current density: every segment and via within its limit")


if __name__ == "__main__":
    main()

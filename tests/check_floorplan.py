#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, keep-out and scan rules of placed levels
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Allowed distance from the planned utilisation, in percentage points. The
# core side is rounded up to 30.24 um, which alone moves utilisation by up
# to 1.5 points, and the growth allowed for repair is an estimate.
UTILISATION_TOLERANCE = 2.0

STRIP_DENSITY_MAX = 0.50

# Core sides are whole multiples of 8 rows (3.78 um) and 63 sites (0.48 um)
CORE_GRID = 30.24

# The kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for more than 50 um
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0
CHAIN_BALANCE = 0.10
SIGNAL_TOP_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

PAD_SIDES = {"West": ["adc_data[%d]" % bit for bit in range(12)] + ["adc_ovr", "adc_clk"],
             "South": ["tx_p", "tx_n", "tx_en"],
             "East": ["host_data[%d]" % bit for bit in range(8)]
                     + ["host_valid", "host_frame", "host_irq", "host_clk"],
             "North": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
                       "rst_n", "clk", "test_mode", "scan_en"]}
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION = "ecr_corr"
PARTITION_CHAINS = (0, 1)


def flow_settings():
    """Plan figures and signal layers as the flow scripts set them."""
    libs = open(os.path.join(ROOT, "flow", "pnr_libs.tcl")).read()
    place = open(os.path.join(ROOT, "flow", "place_lib.tcl")).read()
    settings = {}
    for name in ["utilisation", "halo", "pin_rows"]:
        settings[name] = float(re.search(r"set plan_%s\s+([\d.]+)" % name, libs).group(1))
    layers = re.search(r"set_routing_layers -signal (\S+)-(\S+)", place)
    settings["signal_layers"] = [layers.group(1), layers.group(2)]
    return settings


# ----------------------------------------------------------------------------
# Extraction, in OpenROAD's Python
# ----------------------------------------------------------------------------

def box(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = driver.getInst().findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp", master):
            net = driver.getInst().findITerm("CLK").getNet()
        else:
            break
    return net.getName()


def is_flop(inst):
    return re.match(r"sg13g2_s?dfrbpq?_\d$", inst.getMaster().getName()) is not None


def first_stage(flop):
    """A synchroniser's first stage: its data comes from another clock root,
    a pad, a port or a tie cell, and it feeds exactly one flop of its root."""
    q = flop.findITerm("Q").getNet()
    if q is None or q.getBTerms():
        return False
    loads = [iterm for iterm in q.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or not is_flop(loads[0].getInst()):
        return False
    d = flop.findITerm("D").getNet()
    if d is None:
        return False
    if d.getBTerms():
        return True
    driver = driver_of(d)
    if driver is None:
        return True
    source = driver.getInst()
    if re.match(r"sg13g2_(tie|IOPad)", source.getMaster().getName()):
        return True
    return is_flop(source) and clock_root(source) != clock_root(flop)


def follow(net, visited):
    """Next element of a chain from a net: a flop's SCD, a lockup latch, the
    partition's scan_in, the scan output multiplexer or the scan_out port.
    Buffers that repair put on the way are passed through."""
    found = {}
    nets = [net]
    while nets:
        current = nets.pop()
        for bterm in current.getBTerms():
            if re.match(r"scan_out(\[\d+\])?$", bterm.getName()):
                found.setdefault("port", bterm)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getName() in visited:
                continue
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD" and is_flop(inst):
                found.setdefault("flop", inst)
            elif pin == "D" and master.startswith("sg13g2_dllrq"):
                found.setdefault("latch", inst)
            elif re.match(r"scan_in\[\d+\]$", pin) and master == PARTITION:
                found.setdefault("partition", iterm)
            elif pin == "A1" and master.startswith("sg13g2_mux2") and drives_pad(inst):
                found.setdefault("mux", inst)
            elif re.match(r"sg13g2_buf_", master):
                nets.append(inst.findITerm("X").getNet())
    for kind in ["flop", "latch", "partition", "mux", "port"]:
        if kind in found:
            return kind, found[kind]
    return None, None


def pad_nets(mux):
    """The mux's output net and, through buffers that repair put on the way,
    the nets after it"""
    nets = []
    stack = [mux.findITerm("X").getNet()]
    while stack:
        net = stack.pop()
        if net is None or net in nets:
            continue
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"sg13g2_buf_", iterm.getInst().getMaster().getName()):
                stack.append(iterm.getInst().findITerm("X").getNet())
    return nets


def drives_pad(mux):
    return any(iterm.getMTerm().getName() == "c2p" for net in pad_nets(mux) for iterm in net.getITerms())


def trace_chain(start_net, partition_chains):
    length = 0
    visited = set()
    net = start_net
    last = None
    through = False
    partition_chain = {"ends_on_first_stage": False}
    while True:
        kind, item = follow(net, visited)
        if kind == "flop":
            visited.add(item.getName())
            length += 1
            last = item
            net = item.findITerm("Q").getNet()
        elif kind == "latch":
            visited.add(item.getName())
            net = item.findITerm("Q").getNet()
        elif kind == "partition":
            index = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
            partition_chain = partition_chains[index]
            through = True
            length += partition_chain["length"]
            last = None
            net = item.getInst().findITerm("scan_out[%d]" % index).getNet()
        elif kind == "mux":
            port = None
            for out in pad_nets(item):
                for iterm in out.getITerms():
                    if iterm.getMTerm().getName() == "c2p":
                        port = pad_port(iterm.getInst())
            return {"length": length, "output": port, "through_partition": through,
                    "last": last.getName() if last else "partition",
                    "ends_on_first_stage": first_stage(last) if last else
                    partition_chain["ends_on_first_stage"]}, visited
        elif kind == "port":
            return {"length": length, "output": item.getName(), "through_partition": through,
                    "last": last.getName() if last else None,
                    "ends_on_first_stage": first_stage(last) if last else False}, visited
        else:
            return {"length": length, "output": None, "through_partition": through,
                    "last": last.getName() if last else None,
                    "ends_on_first_stage": False}, visited
        if net is None:
            return {"length": length, "output": None, "through_partition": through,
                    "last": None, "ends_on_first_stage": False}, visited


def pad_port(pad):
    iterm = pad.findITerm("pad")
    net = iterm.getNet() if iterm else None
    if net is None:
        return None
    bterms = net.getBTerms()
    return bterms[0].getName() if bterms else None


def macro_pin_side(inst, dbu):
    """Side of the macro's box that holds its signal pins."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2.0)
        ys.append((pin.yMin() + pin.yMax()) / 2.0)
    bbox = inst.getBBox()
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distance = {"west": x - bbox.xMin(), "east": bbox.xMax() - x,
                "south": y - bbox.yMin(), "north": bbox.yMax() - y}
    return min(distance, key=distance.get)


def extract_level(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    facts = {"die": box(block.getDieArea(), dbu), "core": box(block.getCoreArea(), dbu),
             "rows": [box(row.getBBox(), dbu) for row in block.getRows()],
             "blockages": [box(b.getBBox(), dbu) + [b.getMaxDensity()]
                           for b in block.getBlockages()],
             "macros": [], "pads": [], "cells": [], "signal_layers": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "BLOCK":
            facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "box": box(inst.getBBox(), dbu),
                                    "orient": inst.getOrient(),
                                    "pins": macro_pin_side(inst, dbu)})
        elif master.getName().startswith("sg13g2_IOPad"):
            facts["pads"].append({"name": inst.getName(), "master": master.getName(),
                                  "box": box(inst.getBBox(), dbu), "port": pad_port(inst)})
        elif kind.startswith("CORE") and not re.search(r"fill|decap", master.getName()):
            bbox = inst.getBBox()
            facts["cells"].append([(bbox.xMin() + bbox.xMax()) / 2.0 / dbu,
                                   (bbox.yMin() + bbox.yMax()) / 2.0 / dbu,
                                   master.getWidth() * master.getHeight() / dbu / dbu])
    layers = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    facts["signal_layers"] = sorted(layers)
    facts["topmetal2"] = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    facts["topmetal2"].append(box(shape, dbu) + [net.getName()])
    return block, facts


def extract(build, floorplan=None):
    """Facts of the placed levels, or of a top floorplan alone: then the
    partition is not read and no chains are traced."""
    if floorplan:
        _, facts = extract_level(floorplan)
        facts["stage"] = "floorplan"
        return facts

    partition_block, partition_facts = extract_level(os.path.join(build, "ecr_corr", "6_place.odb"))
    partition_chains = []
    for index in range(2):
        chain, _ = trace_chain(partition_block.findBTerm("scan_in[%d]" % index).getNet(), [])
        partition_chains.append(chain)
    partition_flops = sum(1 for inst in partition_block.getInsts() if is_flop(inst))

    block, facts = extract_level(os.path.join(build, "frontage_ecr", "6_place.odb"))
    facts["stage"] = "placed"
    facts["partition"] = {"outline": partition_facts["die"], "chains": partition_chains,
                          "flops": partition_flops}
    chains = []
    in_chains = set()
    for bit in range(4):
        port = "adc_data[%d]" % bit
        pad = [iterm.getInst() for iterm in block.findBTerm(port).getNet().getITerms()
               if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")][0]
        chain, visited = trace_chain(pad.findITerm("p2c").getNet(), partition_chains)
        chain["input"] = port
        chains.append(chain)
        in_chains |= visited
    flops = [inst.getName() for inst in block.getInsts()
             if is_flop(inst) and not inst.getName().startswith("spare_")]
    facts["chains"] = chains
    facts["scan_flops"] = len(flops)
    facts["unchained_flops"] = len([name for name in flops if name not in in_chains])
    return facts


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covered(region, rows):
    area = (region[2] - region[0]) * (region[3] - region[1])
    return sum(overlap(region, row) for row in rows) / area if area > 0 else 1.0


# Rules that need placed cells or stitched chains, skipped on a floorplan
PLACED_RULES = ["utilisation", "strip density", "scan chains"]


def judge(facts, settings):
    failures = []
    is_placed = facts.get("stage", "placed") == "placed"
    if not is_placed:
        print("floorplan only: %s not judged" % ", ".join(PLACED_RULES))
    core = facts["core"]
    halo = settings["halo"]
    pin_rows = settings["pin_rows"]
    srams = [m for m in facts["macros"] if m["master"] == SRAM]
    blocks = facts["macros"]

    # Utilisation
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in blocks)
    cell_area = sum(cell[2] for cell in facts["cells"])
    utilisation = 100.0 * (macro_area + cell_area) / core_area
    target = 100.0 * settings["utilisation"]
    if is_placed:
        print("utilisation %.1f%% (target %.0f%% +- %.1f)" % (utilisation, target, UTILISATION_TOLERANCE))
    if is_placed and abs(utilisation - target) > UTILISATION_TOLERANCE:
        failures.append("core utilisation %.1f%% is off %.0f%% by more than %.1f points"
                        % (utilisation, target, UTILISATION_TOLERANCE))

    # Outline: the core side that the target gives from the placed areas,
    # rounded up to whole rows and sites, must be the one in use
    if is_placed:
        needed = math.sqrt((macro_area + cell_area) / settings["utilisation"])
        outline = math.ceil(needed / CORE_GRID - 1e-6) * CORE_GRID
        side = core[2] - core[0]
        print("core side %.2f um; %.0f%% of the placed areas needs %.2f um, %.2f on the grid"
              % (side, target, needed, outline))
        if abs(side - outline) > 0.01 or abs((core[3] - core[1]) - outline) > 0.01:
            failures.append("core is %.2f x %.2f um, not the %.2f um that %.0f%% gives"
                            % (side, core[3] - core[1], outline, target))

    # SRAMs: upright, pins toward rows
    if len(srams) != 10:
        failures.append("%d SRAMs instead of 10" % len(srams))
    for sram in srams:
        x0, y0, x1, y1 = sram["box"]
        if y1 - y0 <= x1 - x0:
            failures.append("%s is not upright" % sram["name"])
        if sram["pins"] not in ("west", "east"):
            failures.append("%s has its pins on the %s edge" % (sram["name"], sram["pins"]))
            continue
        edge = x0 if sram["pins"] == "west" else x1
        step = -1 if sram["pins"] == "west" else 1
        depth = edge - core[0] if step < 0 else core[2] - edge
        facing = None
        for other in blocks:
            if other is sram or other["box"][3] <= y0 or other["box"][1] >= y1:
                continue
            gap = edge - other["box"][2] if step < 0 else other["box"][0] - edge
            if gap >= 0 and gap < depth:
                depth, facing = gap, other
        rows = depth - halo - (halo if facing else 0)
        front = [edge + step * halo, y0, edge + step * (halo + pin_rows), y1]
        front = [min(front[0], front[2]), y0, max(front[0], front[2]), y1]
        if facing is not None and depth < pin_rows + 2 * halo:
            failures.append("%s faces %s across %.1f um" % (sram["name"], facing["name"], depth))
        if rows < pin_rows or covered(front, facts["rows"]) < 0.95:
            failures.append("%s has %.1f um of rows in front of its pins" % (sram["name"], rows))

    # Keep-outs: no row within the halo of a macro
    for macro in blocks:
        x0, y0, x1, y1 = macro["box"]
        keep_out = [x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01]
        if any(overlap(keep_out, row) > 0 for row in facts["rows"]):
            failures.append("%s has rows inside its %.0f um keep-out" % (macro["name"], halo))

    # Strip density, west strip, channel and east strip
    columns = sorted(srams, key=lambda m: m["box"][0])
    if is_placed and len(columns) == 10:
        lefts = sorted({round(m["box"][0], 1) for m in columns})
        rights = sorted({round(m["box"][2], 1) for m in columns})
        strips = {"west strip": (core[0], lefts[0]), "channel": (rights[1], lefts[2]),
                  "east strip": (rights[-1], core[2])}
        for name, (left, right) in strips.items():
            region = [left, core[1], right, core[3]]
            row_area = sum(overlap(region, row) for row in facts["rows"])
            area = sum(cell[2] for cell in facts["cells"]
                       if left <= cell[0] < right and core[1] <= cell[1] < core[3])
            density = area / row_area if row_area else 1.0
            print("%s density %.1f%%" % (name, 100 * density))
            if density >= STRIP_DENSITY_MAX:
                failures.append("%s is %.0f%% full" % (name, 100 * density))

    # Pads
    die = facts["die"]

    def side_of(pad):
        x0, y0, x1, y1 = pad["box"]
        distance = {"West": x0 - die[0], "East": die[2] - x1, "South": y0 - die[1], "North": die[3] - y1}
        return min(distance, key=distance.get)
    placed = {pad["port"]: side_of(pad) for pad in facts["pads"] if pad["port"]}
    for side, ports in PAD_SIDES.items():
        for port in ports:
            if placed.get(port) != side:
                failures.append("pad of %s is on the %s side, not %s" % (port, placed.get(port), side))
    for side in PAD_SIDES:
        for master in SUPPLY_PADS:
            count = sum(1 for pad in facts["pads"] if pad["master"] == master and side_of(pad) == side)
            if count != 1:
                failures.append("%d %s pads on the %s side" % (count, master, side))

    # Signal layers
    top = settings["signal_layers"][1]
    if SIGNAL_LAYERS.index(top) > SIGNAL_LAYERS.index(SIGNAL_TOP_LAYER) if top in SIGNAL_LAYERS else True:
        failures.append("signals may route up to %s" % top)
    for layer in facts["signal_layers"]:
        if layer not in SIGNAL_LAYERS:
            failures.append("signal wires on %s" % layer)

    # TopMetal2 spacing of the grid and ring
    shapes = facts.get("topmetal2", [])
    close = 0
    for index, a in enumerate(shapes):
        for b in shapes[index + 1:]:
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > TM2_WIDE
            if not wide:
                continue
            dx = max(a[0], b[0]) - min(a[2], b[2])
            dy = max(a[1], b[1]) - min(a[3], b[3])
            if dx > 0 and dy < 0 and dx < TM2_SPACE and -dy > TM2_RUN:
                close += 1
            elif dy > 0 and dx < 0 and dy < TM2_SPACE and -dx > TM2_RUN:
                close += 1
    print("TopMetal2: %d shapes, %d wide pairs closer than %.0f um" % (len(shapes), close, TM2_SPACE))
    if close:
        failures.append("%d TopMetal2 pairs break TM2.bR" % close)

    if is_placed:
        failures += judge_chains(facts)
    return failures


def judge_chains(facts):
    failures = []
    chains = facts["chains"]
    for index, chain in enumerate(chains):
        print("chain %d: %s to %s, %d flops%s" % (index, chain["input"], chain["output"], chain["length"],
              ", through the partition" if chain["through_partition"] else ""))
        if chain["input"] != "adc_data[%d]" % index or chain["output"] != "host_data[%d]" % index:
            failures.append("chain %d runs from %s to %s" % (index, chain["input"], chain["output"]))
        if chain["through_partition"] != (index in PARTITION_CHAINS):
            failures.append("chain %d %s the partition" % (index, "misses" if index in PARTITION_CHAINS
                                                                  else "passes through"))
        if chain["ends_on_first_stage"]:
            failures.append("chain %d ends on %s, a synchroniser's first stage" % (index, chain["last"]))
    lengths = [chain["length"] for chain in chains]
    if len(chains) != 4:
        failures.append("%d scan chains instead of 4" % len(chains))
    elif min(lengths) == 0 or max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
        failures.append("chains of %s flops differ by more than %.0f%%" % (lengths, 100 * CHAIN_BALANCE))
    if facts["unchained_flops"]:
        failures.append("%d of %d scan flops are in no chain" % (facts["unchained_flops"], facts["scan_flops"]))
    return failures


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="build folder holding both levels' 6_place.odb")
    parser.add_argument("--floorplan", help="top floorplan database (3_pdn.odb) to judge without placement")
    parser.add_argument("--ci", action="store_true",
                        help="judge the top floorplan of --build (frontage_ecr/3_pdn.odb) without placement")
    parser.add_argument("--facts", help="facts file to judge in place of a build")
    parser.add_argument("--dump", help="write the extracted facts here")
    args = parser.parse_args()
    if args.ci:
        args.floorplan = os.path.join(args.build, "frontage_ecr", "3_pdn.odb")

    if args.build or args.floorplan:
        try:
            import odb  # noqa: F401
        except ImportError:
            # odb lives in OpenROAD's Python: extract there, judge here
            with tempfile.TemporaryDirectory() as folder:
                dump = os.path.join(folder, "facts.json")
                source = ["--floorplan", args.floorplan] if args.floorplan else ["--build", args.build]
                subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                os.path.abspath(__file__)] + source + ["--dump", dump],
                               check=True, stdout=subprocess.DEVNULL)
                facts = json.load(open(dump))
        else:
            facts = extract(args.build, args.floorplan)
            facts["settings"] = flow_settings()
            if args.dump:
                json.dump(facts, open(args.dump, "w"))
                return 0
    else:
        facts = json.load(open(args.facts))

    failures = judge(facts, facts["settings"])
    for failure in failures:
        print("FAIL: " + failure)
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation of the stitched netlists
# ============================================================================

import argparse
import json
import os
import random
import shutil
import subprocess
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "scan")
LEVELS = ("ecr_corr", "frontage_ecr")
STAGES = ("6_place", "5_stitch")

# Bits that pass the whole of the longest chain
MARGIN_BITS = 256

# Longest chain over the shortest, at most
CHAIN_BALANCE = 0.10


def kit(*parts):
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)


def say(text):
    print(f"scan: {text}", flush=True)


# ============================================================================
# Database copy, netlist and chain trace
# ============================================================================

def stitched_database(build, level, stage):
    # The latest stage that has chains, unless one is named. A 6_place older
    # than its 5_stitch is stale and passed over.
    folder = os.path.join(build, level)
    if stage:
        path = os.path.join(folder, f"{stage}.odb")
        return path if os.path.exists(path) else None
    present = [os.path.join(folder, f"{name}.odb") for name in STAGES]
    present = [path for path in present if os.path.exists(path)]
    if len(present) == 2 and os.path.getmtime(present[0]) < os.path.getmtime(present[1]):
        present = present[1:]
    return present[0] if present else None


def copy_stable(source, target):
    # Placement may rewrite the database meanwhile: copy until the source
    # stays unchanged across the copy.
    for _ in range(10):
        before = os.stat(source)
        shutil.copyfile(source, target)
        after = os.stat(source)
        if (before.st_mtime, before.st_size) == (after.st_mtime, after.st_size):
            return
        time.sleep(5)
    raise SystemExit(f"scan: {source} kept changing while copied")


def export(args, level):
    database = stitched_database(args.build, level, args.stage)
    if database is None:
        return None
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(database))
    copy_stable(database, copy)
    netlist = os.path.join(folder, "netlist.v")
    report = os.path.join(folder, "chains.json")
    environment = dict(os.environ, SCAN_ODB=copy, SCAN_NETLIST=netlist, SCAN_REPORT=report)
    with open(os.path.join(folder, "chains.log"), "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        os.path.join(HERE, "chains.tcl")],
                       env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)
    with open(report) as handle:
        records = [json.loads(line) for line in handle if line.strip()]
    return {
        "level": level,
        "database": os.path.relpath(database, ROOT),
        "netlist": netlist,
        "chains": [record for record in records if record["kind"] == "chain"],
        "totals": next(record for record in records if record["kind"] == "totals"),
        "strays": [record for record in records if record["kind"] == "stray"],
    }


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Structure
# ============================================================================

FIRST_STAGE_SOURCES = {"pad": "a pad", "tie": "a tie cell", "flop_other_clock": "a flop of another clock"}


def check_structure(level_data, corr_data):
    failures = []
    level = level_data["level"]
    totals = level_data["totals"]
    if totals["on_chains"] != totals["scan_flops"]:
        failures.append(f"{level}: {totals['scan_flops'] - totals['on_chains']} scan flops on no chain")
    if totals["plain_flops"]:
        failures.append(f"{level}: {totals['plain_flops']} flops without scan")
    if totals["spare_flops"]:
        say(f"{level}: {totals['spare_flops']} spare scan flops with a tied clock, on no chain")
    if totals["clashes"]:
        say(f"{level}: warning, {totals['clashes']} nets share their name with an instance "
            f"({plain(totals['clash_examples'])}); a netlist written from this database redeclares them. "
            f"They are renamed in this check's copy.")
    for stray in level_data["strays"]:
        say(f"{level}: warning, a net named {stray['port']} is not the port's net (driver {stray['pins']}); "
            f"a netlist written from this database gives {stray['port']} a second driver. "
            f"It is renamed in this check's copy.")

    for chain in level_data["chains"]:
        name = f"{level} chain {chain['chain']}"
        expected_stop = f"port {chain['input']}" if level == "ecr_corr" else f"pad {chain['input']}"
        if chain["stop"] != expected_stop:
            failures.append(f"{name}: trace ends at {plain(chain['stop'])}, not at {chain['input']}")
        if chain["bad_enable"]:
            failures.append(f"{name}: {chain['bad_enable']} flops whose SCE is not scan_en")
        if chain["inversions"] % 2:
            failures.append(f"{name}: the chain inverts")

        # The last flop: the partition's when the top adds none after it
        last, root, kind, source = chain["last"], chain["last_root"], chain["source_kind"], chain["source"]
        if chain["blocks"] and chain["flops"] == 0 and corr_data:
            inner = corr_data["chains"][chain["partition_chain"]]
            last, root, kind, source = inner["last"], inner["last_root"], inner["source_kind"], inner["source"]
            last = "u_core.u_corr/" + last
        chain["last_flop"] = f"{plain(last)} (clock {plain(root)}, D from {kind.replace('_', ' ')} {plain(source)})"
        if kind in FIRST_STAGE_SOURCES:
            failures.append(f"{name}: ends on {plain(last)}, whose D comes straight from "
                            f"{FIRST_STAGE_SOURCES[kind]} ({plain(source)}): a synchroniser's first stage")
    return failures


# ============================================================================
# Simulation
# ============================================================================

def cell_models(out):
    # Liberty functions of the standard cells, as Yosys reads them. The
    # flops become nonblocking always blocks, so a flop behind a clock gate
    # or a buffer samples its neighbour's old value, as in silicon.
    path = os.path.join(out, "cells.v")
    liberty = kit("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(liberty):
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}"],
                       check=True)
    return path


def simulate(args, level, netlists, lengths):
    folder = os.path.join(args.out, level)
    cycles = max(lengths) + MARGIN_BITS
    chains = len(lengths)

    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    pattern_file = os.path.join(folder, "pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.write("".join(f"{value:x}\n" for value in pattern))

    sources = [os.path.join(HERE, "scan_tb.sv"), cell_models(args.out), os.path.join(HERE, "clock_gates.v")]
    defines = []
    if level == "frontage_ecr":
        defines = ["-DSCAN_TOP", "-DFUNCTIONAL"]
        sources += [kit("sg13g2_io", "verilog", "sg13g2_io.v"),
                    kit("sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
                    kit("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += netlists

    image = os.path.join(folder, "scan.vvp")
    with open(os.path.join(folder, "compile.log"), "w") as log:
        subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", image] + defines + sources,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    trace_file = os.path.join(folder, "trace.txt")
    started = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        subprocess.run(["vvp", "-n", image, f"+cycles={cycles}", f"+pattern={pattern_file}", f"+trace={trace_file}"],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    say(f"{level}: {cycles} shift cycles simulated in {time.time() - started:.0f} s")

    # Columns: chain inputs, chain outputs, chain 0 rightmost
    inputs = numpy.zeros((cycles, chains), dtype=numpy.int8)
    outputs = numpy.zeros((cycles, chains), dtype=numpy.int8)
    with open(trace_file) as handle:
        for cycle, line in enumerate(handle):
            driven, seen = line.split()
            for chain in range(chains):
                inputs[cycle, chain] = int(driven[chains - 1 - chain])
                bit = seen[chains - 1 - chain]
                outputs[cycle, chain] = int(bit) if bit in "01" else -1
    return [measure(inputs[:, chain], outputs[:, chain], lengths[chain]) for chain in range(chains)]


def measure(driven, seen, expected):
    # The simulated length is the smallest delay at which every output bit
    # equals the input bit that many cycles earlier; bits before it are the
    # chain's unknown start contents.
    cycles = len(driven)
    length = None
    for delay in range(cycles - MARGIN_BITS // 2):
        if not numpy.count_nonzero(seen[delay:] != driven[:cycles - delay]):
            length = delay
            break
    delay = min(expected, cycles - 1)
    return {
        "length": length,
        "wrong": int(numpy.count_nonzero(seen[delay:] != driven[:cycles - delay])),
        "compared": cycles - delay,
    }


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlists")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of the flow's databases")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to check (default both)")
    parser.add_argument("--stage", choices=STAGES, help="database stage (default the latest stitched)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edit", help="script that edits the netlist copy before simulation")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    levels = args.level or list(LEVELS)
    failures = []
    checked = 0

    # The top's chain 0 runs through the partition, so the partition is
    # always exported first.
    corr = export(args, "ecr_corr")
    if corr is None:
        say("ecr_corr: no stitched database yet")
    data = {"ecr_corr": corr}
    if "frontage_ecr" in levels:
        data["frontage_ecr"] = export(args, "frontage_ecr")
        if data["frontage_ecr"] is None:
            say("frontage_ecr: no stitched database yet")

    for level in levels:
        level_data = data.get(level)
        if level_data is None or (level == "frontage_ecr" and corr is None):
            continue
        say(f"{level}: chains of {level_data['database']}")
        failures += check_structure(level_data, corr)

        # The top's stitching balanced its chains against this record, one
        # line a chain: index and length
        record = os.path.join(args.build, "ecr_corr", "scan_length.txt")
        if level == "ecr_corr" and os.path.exists(record):
            with open(record) as handle:
                recorded = dict(tuple(int(field) for field in line.split()) for line in handle if line.strip())
            for chain in corr["chains"]:
                if recorded.get(chain["chain"]) != chain["flops"]:
                    say(f"ecr_corr: warning, scan_length.txt records {recorded.get(chain['chain'])} flops "
                        f"for chain {chain['chain']}, the database has {chain['flops']}")

        # Database lengths, the partition's counted into the top's chains
        # that pass through it
        lengths = []
        for chain in level_data["chains"]:
            length = chain["flops"]
            if chain["blocks"]:
                length += corr["chains"][chain["partition_chain"]]["flops"]
            lengths.append(length)
        if level == "frontage_ecr" and min(lengths) > 0:
            spread = max(lengths) / min(lengths) - 1
            say(f"frontage_ecr: chains of {lengths} flops, longest {100 * spread:.1f}% over the shortest")
            if spread > CHAIN_BALANCE:
                failures.append(f"frontage_ecr: chains of {lengths} flops differ by more than "
                                f"{100 * CHAIN_BALANCE:.0f}%")

        netlists = [level_data["netlist"]]
        if level == "frontage_ecr":
            netlists.append(corr["netlist"])
        if args.edit:
            edited = os.path.join(args.out, level, "netlist_edited.v")
            subprocess.run([sys.executable, args.edit, netlists[0], edited], check=True)
            netlists[0] = edited

        results = simulate(args, level, netlists, lengths)
        for chain, length, result in zip(level_data["chains"], lengths, results):
            name = f"{level} chain {chain['chain']}"
            simulated = "no length" if result["length"] is None else f"length {result['length']}"
            say(f"{name}: {chain['input']} to {chain['output']}, database {length} flops "
                f"({chain['lockups']} lockup latches), simulation {simulated}, "
                f"{result['compared'] - result['wrong']} of {result['compared']} bits returned unchanged")
            say(f"{name}: last flop {chain['last_flop']}")
            if result["length"] is None:
                failures.append(f"{name}: no delay returns the pattern unchanged, {result['wrong']} of "
                                f"{result['compared']} bits wrong after {length} cycles")
            elif result["length"] != length:
                failures.append(f"{name}: simulated length {result['length']}, database {length}")
        checked += 1

    for level in levels:
        if data.get(level) is None:
            failures.append(f"{level}: no stitched database to check")
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        say(f"failure, {failure}")
    say(f"{verdict} ({checked} of {len(levels)} levels simulated)")

    failed = verdict == "FAIL"
    if args.expect_fail:
        say("failure expected and seen" if failed else "failure expected but the check passed")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

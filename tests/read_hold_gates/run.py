#!/usr/bin/env python3
# ============================================================================
# run.py : read_addr steady at read_hold loads, gate-level bench
# ============================================================================

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "read_hold_gates"
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"

CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CLOCK_GATES = ROOT / "tests" / "scan" / "clock_gates.v"

TOP = "frontage_ecr"
PARTITION = "ecr_corr"
BENCH_TOP = "frontage_ecr_tb"
READ_ADDR = re.compile(r"^u_core\.u_spi\.read_addr\[(\d+)\](?:\$\S*)?$")
READ_HOLD = re.compile(r"^u_core\.u_spi\.read_hold\[(\d+)\](?:\$\S*)?$")
ADDR_BITS = 7
HOLD_BITS = 16

# Random patterns for each functional test of the load enable
PATTERNS = 4096

# Verilator's own checks that the kit's pad models and the netlists trip
# without harm: the pads' inout pins meet the chip's input ports, and the
# netlists carry no timescale.
VERILATOR_WAIVERS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
                     "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

# The flat netlist compiles in minutes only without C++ optimisation; the
# run is a few seconds either way.
VERILATOR_MAKE = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


class CannotRun(Exception):
    pass


def say(text):
    print(f"read_hold_gates: {text}", flush=True)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def run_logged(command, log, timeout, what, env=None):
    started = time.time()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{what} timed out after {timeout} s ({log})")
        except OSError as error:
            raise CannotRun(f"{what} could not start: {error}")
    if done.returncode != 0:
        raise CannotRun(f"{what} ended with code {done.returncode} ({log})")
    return time.time() - started


# ============================================================================
# Cell library
# ============================================================================

def liberty_cells(path):
    cells, cell, pin, group = {}, None, None, None
    depth = 0
    for line in path.read_text().splitlines():
        text = line.strip()
        opened = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if opened:
            kind, name = opened.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": None})
            elif depth == 2 and cell is not None and kind == "pin":
                pin = name
            elif depth == 2 and cell is not None and kind in ("ff", "latch", "statetable"):
                group = kind
                cell["state"] = {"kind": kind}
            elif depth == 2 and cell is not None and kind == "clock_gating_integrated_cell":
                cell["state"] = {"kind": kind}
        elif cell is not None:
            attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute:
                key, value = attribute.groups()
                if depth == 3 and pin and key == "direction":
                    cell["pins"][pin] = value
                elif depth == 3 and pin and key == "function":
                    cell["functions"][pin] = value
                elif depth == 3 and group and key in ("clocked_on", "clear", "next_state", "enable", "data_in"):
                    cell["state"][key] = value
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell["state"] = {"kind": key}
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin, group = None, None
        if depth <= 1:
            cell = None
    if not cells:
        raise CannotRun(f"no cells read from {path}")
    return cells


def verilog_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([^;]+);",
                                          module.group(2)):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports[module.group(1)] = directions
    return ports


# Liberty function as a Python expression over bit-parallel integers
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        raise CannotRun(f"Liberty function {text!r} not understood")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    return compile(expression, text, "eval")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, cells, ports):
        self.path = path
        self.cells = cells
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        module = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
        if module is None:
            raise CannotRun(f"{path}: no module {TOP}")
        self.instances, self.driver, self.ports, self.raw = {}, {}, {}, {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]+);", module.group(1), re.M):
            for name in names.split(","):
                self.ports[name.strip()] = kind
        unknown = set()
        for statement in module.group(1).split(";"):
            found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if found is None or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg", "supply0",
                                                    "supply1"):
                if re.match(r"\s*assign\b", statement):
                    raise CannotRun(f"{path}: an assign statement, which this check does not model: "
                                    f"{statement.strip()[:80]}")
                continue
            kind, name, body = found.group(1), plain(found.group(2)), found.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
                net = net.rstrip() + " " if net.startswith("\\") else net.strip()
                connections[pin] = net
                self.raw.setdefault(plain(net), net)
            self.instances[name] = {"cell": kind, "pins": connections}
            directions = cells[kind]["pins"] if kind in cells else ports.get(kind)
            if directions is None:
                unknown.add(kind)
                continue
            for pin, net in connections.items():
                if directions.get(pin) == "output" and self.single(net):
                    self.driver[plain(net)] = (name, pin)
        if unknown:
            raise CannotRun(f"{path}: no model of {', '.join(sorted(unknown))}")
        say(f"{path}: {len(self.instances)} instances")

    @staticmethod
    def single(net):
        return net.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) is not None

    def registers(self, pattern, bits, group):
        found = {}
        for name, instance in self.instances.items():
            match = pattern.match(name)
            if match:
                cell = self.cells.get(instance["cell"], {})
                state = cell.get("state") or {}
                if state.get("kind") != "ff":
                    raise CannotRun(f"{name}: a {instance['cell']}, not a flop")
                if int(match.group(1)) in found:
                    raise CannotRun(f"two flops for {group}[{match.group(1)}]")
                found[int(match.group(1))] = name
        if sorted(found) != list(range(bits)):
            raise CannotRun(f"{group}: flops for bits {sorted(found)}, expected 0 to {bits - 1}")
        return [found[bit] for bit in range(bits)]

    # Pins of a flop from its Liberty ff group: clock, data, reset and Q
    def flop_pins(self, name):
        instance = self.instances[name]
        cell = self.cells[instance["cell"]]
        state = cell["state"]
        clock = state.get("clocked_on", "")
        clear = state.get("clear", "")
        outputs = [pin for pin, function in cell["functions"].items() if function == "IQ"]
        if not re.fullmatch(r"\w+", clock) or not re.fullmatch(r"!\w+", clear) or len(outputs) != 1:
            raise CannotRun(f"{name}: a {instance['cell']} with clock {clock!r}, clear {clear!r}, "
                            f"outputs {outputs}: not a flop with a low reset")
        next_state = state.get("next_state", "").replace(" ", "")
        scan = re.fullmatch(r"\((\w+)\*\w+\)\+\(!\1\*(\w+)\)", next_state)
        if scan is None and not re.fullmatch(r"\w+", next_state):
            raise CannotRun(f"{name}: next state {next_state!r} not recognised")
        pins = {"clock": clock, "data": scan.group(2) if scan else next_state, "reset": clear[1:], "q": outputs[0]}
        if scan:
            pins["scan_enable"] = scan.group(1)
        missing = [pin for pin in pins.values() if pin not in instance["pins"]]
        if missing:
            raise CannotRun(f"{name}: pins {missing} not connected")
        return {role: instance["pins"][pin] for role, pin in pins.items()}

    def function_of(self, net):
        source = self.driver.get(plain(net))
        if source is None:
            return None
        name, pin = source
        cell = self.cells.get(self.instances[name]["cell"])
        if cell is None or cell["state"] is not None or pin not in cell["functions"]:
            return None
        return name, cell["functions"][pin]

    # Root of a net through buffers and inverters, and its polarity
    def root(self, net):
        net, inverted = plain(net), False
        for _ in range(1000):
            found = self.function_of(net)
            if found is None:
                return net, inverted
            name, function = found
            inputs = {pin: value for pin, value in self.instances[name]["pins"].items()
                      if self.cells[self.instances[name]["cell"]]["pins"].get(pin) == "input"}
            if len(inputs) != 1 or function.replace(" ", "") not in ("A", "!(A)", "!A"):
                return net, inverted
            net, inverted = plain(next(iter(inputs.values()))), inverted ^ function.startswith("!")
        raise CannotRun(f"a loop of buffers at {net}")

    # The port behind an input pad, or the net itself
    def through_pad(self, net):
        source = self.driver.get(net)
        if source and self.instances[source[0]]["cell"] == "sg13g2_IOPadIn":
            return plain(self.instances[source[0]]["pins"].get("pad", ""))
        return net

    # Combinational cone of a net: its driven nets in dependency order, and
    # every net met, leaves included
    def cone(self, net):
        order, seen, stack = [], set(), [(plain(net), False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            found = self.function_of(current)
            if found is None:
                continue
            stack.append((current, True))
            name = found[0]
            for pin, value in self.instances[name]["pins"].items():
                if self.cells[self.instances[name]["cell"]]["pins"].get(pin) == "input":
                    stack.append((plain(value), False))
        return order, seen


# ============================================================================
# Load enable
# ============================================================================

class Evaluator:
    def __init__(self, netlist, patterns, seed):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.generator = random.Random(seed)
        self.compiled = {}

    def evaluate(self, order, fixed):
        values = dict(fixed)
        scope = {"ZERO": 0, "ONE": self.mask}
        for net in order:
            if net in values:
                continue
            name, function = self.netlist.function_of(net)
            code = self.compiled.get(function) or self.compiled.setdefault(function, compile_function(function))
            instance = self.netlist.instances[name]
            directions = self.netlist.cells[instance["cell"]]["pins"]
            for pin, value in instance["pins"].items():
                if directions.get(pin) == "input":
                    scope[pin] = self.value(plain(value), values)
            values[net] = eval(code, {"__builtins__": {}}, scope) & self.mask
        return values

    def value(self, net, values):
        if net not in values:
            constant = re.fullmatch(r"1'b([01])", net)
            values[net] = ((self.mask if constant.group(1) == "1" else 0) if constant
                           else self.generator.getrandbits(self.mask.bit_length()))
        return values[net]


# The enable is the one net, up to buffers and inverters, in the cone of
# every read_hold D pin that holds each bit at one level and, at the other,
# leaves no bit a function of its own Q
def find_enable(netlist, holds, patterns, seed):
    cones, candidates = [], None
    for hold in holds:
        order, seen = netlist.cone(hold["data"])
        if plain(hold["q"]) not in seen:
            raise CannotRun(f"{plain(hold['data'])}: the D pin's cone does not hold read_hold's own Q, "
                            "so no load enable structure is recognised")
        if plain(hold["data"]) not in order:
            raise CannotRun(f"{plain(hold['data'])}: the D pin is not driven by logic")
        cones.append(order)
        roots = {netlist.root(net)[0] for net in seen} - {plain(hold["q"])}
        candidates = roots if candidates is None else candidates & roots
    if not candidates:
        raise CannotRun("no net is common to the cones of all read_hold D pins")

    evaluator = Evaluator(netlist, patterns, seed)
    mask = evaluator.mask
    passing = []
    for candidate in sorted(candidates):
        levels = set()
        for hold, order in zip(holds, cones):
            q = plain(hold["q"])
            data = plain(hold["data"])
            holding = []
            for trial in (0, 1):
                fixed = {candidate: mask if trial else 0, q: evaluator.generator.getrandbits(patterns)}
                values = evaluator.evaluate(order, fixed)
                if values[data] == fixed[q]:
                    holding.append(trial)
            if len(holding) != 1:
                break
            level = holding[0]

            # The same random leaves with Q at 0 and at 1
            computed = set(order) - {candidate}
            low = evaluator.evaluate(order, {candidate: 0 if level else mask, q: 0})
            leaves = {net: value for net, value in low.items() if net not in computed}
            high = evaluator.evaluate(order, {**leaves, q: mask})
            if low[data] != high[data]:
                break
            levels.add(level)
        else:
            if len(levels) == 1:
                passing.append((candidate, 1 - levels.pop()))
    if len(passing) != 1:
        raise CannotRun(f"{len(passing)} nets behave as the read_hold load enable "
                        f"({', '.join(name for name, _ in passing[:5]) or 'none'} of {len(candidates)} common nets)")
    return passing[0]


def common_root(netlist, nets, what):
    roots = {netlist.root(net) for net in nets}
    if len(roots) != 1:
        raise CannotRun(f"{what} come from {len(roots)} roots: "
                        + ", ".join(f"{'!' if inverted else ''}{net}" for net, inverted in sorted(roots)[:4]))
    return roots.pop()


def analyse(netlist, patterns, seed):
    addresses = [netlist.flop_pins(name) for name in netlist.registers(READ_ADDR, ADDR_BITS, "read_addr")]
    holds = [netlist.flop_pins(name) for name in netlist.registers(READ_HOLD, HOLD_BITS, "read_hold")]

    # Clocks, resets and scan enables of the read_hold bank
    clock, clock_inverted = common_root(netlist, [hold["clock"] for hold in holds], "read_hold clocks")
    reset, reset_inverted = common_root(netlist, [hold["reset"] for hold in holds], "read_hold resets")
    spi_clock, _ = common_root(netlist, [address["clock"] for address in addresses], "read_addr clocks")
    if clock_inverted or reset_inverted:
        raise CannotRun("the read_hold clock or reset is inverted on its way to the flops")
    scan = [hold["scan_enable"] for hold in holds if "scan_enable" in hold]
    if scan:
        scan_root, scan_inverted = common_root(netlist, scan, "read_hold scan enables")
        if netlist.through_pad(scan_root) != "scan_en" or scan_inverted:
            raise CannotRun(f"read_hold scan enables come from {scan_root}, not the scan_en port")
    say(f"read_addr: {ADDR_BITS} flops clocked from {spi_clock}, Q nets "
        + " ".join(plain(address["q"]) for address in addresses))
    say(f"read_hold: {HOLD_BITS} flops clocked from {clock}, reset from {reset}")

    enable, active = find_enable(netlist, holds, patterns, seed)
    driver = netlist.driver.get(enable)
    source = f"{netlist.instances[driver[0]]['cell']} {driver[0]}" if driver else "no cell"
    say(f"load enable: {enable}, active {'high' if active else 'low'}, driven by {source}; "
        f"each of the {HOLD_BITS} D pins holds Q at the other level and drops Q at this one "
        f"over {patterns} random patterns")
    return {"addresses": addresses, "holds": holds, "enable": enable, "enable_net": netlist.raw[enable],
            "active": active}


# ============================================================================
# Monitor binding
# ============================================================================

def concatenation(nets):
    return "{" + ", ".join(reversed(nets)) + "}"


def write_binding(structure, path):
    holds = structure["holds"]
    lines = [
        f"bind {TOP} read_hold_monitor #(",
        f"  .HOLD_BITS     ({HOLD_BITS}),",
        f"  .ADDR_BITS     ({ADDR_BITS}),",
        f"  .ENABLE_ACTIVE (1'b{structure['active']})",
        ") u_read_hold_monitor (",
        f"  .clock_pins  ({concatenation([hold['clock'] for hold in holds])}),",
        f"  .reset_pins  ({concatenation([hold['reset'] for hold in holds])}),",
        f"  .hold_q      ({concatenation([hold['q'] for hold in holds])}),",
        f"  .load_enable ({structure['enable_net']}),",
        f"  .read_addr   ({concatenation([address['q'] for address in structure['addresses']])})",
        ");",
    ]
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Fault netlist
# ============================================================================

def design_files(design, source, tree):
    files = []
    relative = os.path.relpath(source, ROOT)
    for name in json.loads(design.read_text())["files"]:
        if not name.startswith(relative.rstrip("/") + "/"):
            raise CannotRun(f"{design}: {name} lies outside {relative}")
        files.append(str(tree / name))
    return files


def fault_netlist(args, out):
    tree = out / "fault"
    shutil.rmtree(tree, ignore_errors=True)
    relative = os.path.relpath(args.source, ROOT)
    copy = tree / relative
    copy.parent.mkdir(parents=True)
    shutil.copytree(args.source, copy, symlinks=True)
    patch = args.fault.resolve()
    with open(patch) as stream, open(out / "patch.log", "w") as log:
        done = subprocess.run(["patch", "-p1", "-d", str(tree), "--batch", "--forward", "--fuzz=0",
                               "--no-backup-if-mismatch"], stdin=stream, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise CannotRun(f"{args.fault} does not apply to a copy of {args.source} ({out / 'patch.log'})")
    say(f"applied {os.path.relpath(patch, ROOT)} to {os.path.relpath(copy, ROOT)}")

    synthesis = out / "synth"
    synthesis.mkdir(exist_ok=True)
    env = dict(os.environ, SYNTH_LEVEL=TOP, SYNTH_OUT=str(synthesis),
               SYNTH_FILES=" ".join(design_files(args.design, args.source, tree)),
               SYNTH_BLACKBOXES=PARTITION, SYNTH_THREADS=str(args.threads))
    seconds = run_logged(["yosys", "-q", "-l", str(synthesis / "synth.log"), "-c", str(ROOT / "flow" / "synth.tcl")],
                         out / "synth.out", args.timeout, "synthesis of the fault", env=env)
    netlist = synthesis / "synth.v"
    if not netlist.is_file():
        raise CannotRun(f"synthesis wrote no {netlist}")
    say(f"synthesised the fault in {seconds:.0f} s: {os.path.relpath(netlist, ROOT)}")
    return netlist, copy


# ============================================================================
# Simulation
# ============================================================================

def cell_models(out):
    path = out / "cells.v"
    run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {path}"],
               out / "cells.log", 600, "the cell models")
    return path


def bench_files(source):
    tb = source / "tb"
    return [source / "rtl" / "ecr_pkg.sv", tb / "ecr_tb_ref_pkg.sv", tb / "ecr_tb_pin_checks.sv",
            tb / "frontage_ecr_tb.sv"]


def simulate(args, out, netlist, source, binding):
    sources = [cell_models(out), CLOCK_GATES, HERE / "pad_cells.v", PAD_MODELS, *SRAM_MODELS,
               netlist, args.partition, *bench_files(source), HERE / "read_hold_monitor.sv", binding]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"missing {' '.join(missing)}")
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--build-jobs", str(args.threads), "--output-split", "5000",
               "--output-split-cfuncs", "5000", "-MAKEFLAGS", VERILATOR_MAKE, *VERILATOR_WAIVERS, "-DFUNCTIONAL",
               "--top-module", BENCH_TOP, "-Mdir", str(objects), "-o", "sim", *map(str, sources)]
    seconds = run_logged(command, out / "compile.log", args.timeout, "the Verilator build")
    say(f"built the gate-level bench in {seconds:.0f} s")

    cases = os.path.relpath(source / "tests" / "cases", ROOT) + "/"
    command = [str(objects / "sim"), "+test=ovr_irq", f"+cases={cases}"]
    say(f"running {' '.join(command[1:])}")
    started = time.time()
    log = out / "sim.log"
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation timed out after {args.timeout} s ({log})")
    say(f"simulated in {time.time() - started:.0f} s, exit code {done.returncode}")
    return log, done.returncode


def read_simulation(log, returncode):
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL \d+ errors)$", text, re.M)
    bits = {int(bit): (int(loads), int(unchecked), int(violations), int(unexplained))
            for bit, loads, unchecked, violations, unexplained in
            re.findall(r"^read_hold_monitor: bit (\d+) loads (\d+) unchecked (\d+) violations (\d+) "
                       r"unexplained (\d+)$", text, re.M)}
    examples = {}
    for when, bit, values in re.findall(r"^read_hold_monitor: violation at (\S+ ns), read_hold\[(\d+)\] loads, (.*)$", text,
                                        re.M):
        examples.setdefault((when, values), []).append(bit)
    problems = []
    if returncode != 0:
        problems.append(f"the simulation ended with code {returncode}")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} bench verdicts in {log}")
    if sorted(bits) != list(range(HOLD_BITS)):
        problems.append(f"the monitor reported {len(bits)} of {HOLD_BITS} bits")
    return {"bench": verdicts[-1] if verdicts else None, "bits": bits, "examples": examples,
            "failures": re.findall(r"^BENCH FAIL \d+\.\d+ ns: .*$", text, re.M), "problems": problems}


# ============================================================================
# Check
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="read_addr steady at read_hold loads in a gate-level bench")
    parser.add_argument("--netlist", type=Path, help="top netlist; the fault's synthesis with --fault")
    parser.add_argument("--partition", type=Path, default=ROOT / "build" / "ecr_corr" / "final.v")
    parser.add_argument("--source", type=Path, default=ROOT / "build" / "ovr" / "src",
                        help="patched design copy with tb/ and tests/cases/")
    parser.add_argument("--design", type=Path, default=ROOT / "design-ovr.json")
    parser.add_argument("--fault", type=Path, help="patch applied to a copy of --source, then synthesised")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-fail", action="store_true", help="pass only on a monitor violation")
    args = parser.parse_args()
    if (args.netlist is None) == (args.fault is None):
        parser.error("give exactly one of --netlist and --fault")
    if not 1 <= args.threads <= 4:
        parser.error("--threads from 1 to 4")
    for name in ("source", "partition", "design", "netlist", "fault"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).absolute())
    return args


def check(args):
    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    for path in [CELL_LIBERTY, PAD_MODELS, *SRAM_MODELS, args.partition, args.source, args.design]:
        if not Path(path).exists():
            raise CannotRun(f"missing {path}")

    source = args.source
    netlist_path = args.netlist
    if args.fault:
        netlist_path, source = fault_netlist(args, out)
    if not netlist_path.is_file():
        raise CannotRun(f"missing {netlist_path}")

    cells = liberty_cells(CELL_LIBERTY)
    ports = verilog_ports([PAD_MODELS, *SRAM_MODELS, HERE / "pad_cells.v", CLOCK_GATES, args.partition])
    netlist = Netlist(netlist_path, cells, ports)
    structure = analyse(netlist, args.patterns, args.seed)
    binding = out / "read_hold_bind.sv"
    write_binding(structure, binding)

    log, returncode = simulate(args, out, netlist_path, source, binding)
    return read_simulation(log, returncode)


def main():
    args = arguments()
    started = time.time()
    try:
        result = check(args)
    except CannotRun as error:
        say(f"cannot run: {error}")
        say(f"FAIL, the check could not run ({time.time() - started:.0f} s)")
        return 1

    for problem in result["problems"]:
        say(f"cannot run: {problem}")
    for line in result["failures"][:10]:
        say(f"bench: {line}")
    for (when, values), bits in list(result["examples"].items())[:5]:
        say(f"violation at {when}, {len(bits)} read_hold bits load with {values}")
    counts = [result["bits"][bit] for bit in sorted(result["bits"])]
    loads = {count[0] for count in counts}
    unchecked = sum(count[1] for count in counts)
    violations = max((count[2] for count in counts), default=0)
    unexplained = sum(count[3] for count in counts)
    if len(loads) > 1:
        result["problems"].append(f"the read_hold bits saw different numbers of loads: {sorted(loads)}")
        say(f"cannot run: {result['problems'][-1]}")
    if unexplained:
        result["problems"].append(f"{unexplained} read_hold changes while the load enable was inactive, "
                                  "so the enable found is not the one that loads the bank")
        say(f"cannot run: {result['problems'][-1]}")
    loads_checked = max(loads) if loads else 0
    summary = (f"bench {result['bench']}, {loads_checked} loads checked at each of {len(counts)} read_hold clock pins, "
               f"{violations} of them with read_addr moving, {unchecked} loads without two earlier edges, "
               f"{time.time() - started:.0f} s")
    say(summary)

    if args.expect_fail:
        if result["problems"] or violations == 0:
            say(f"FAIL, the fault was not caught by the monitor ({summary})")
            return 1
        say(f"PASS, the fault was caught as expected ({violations} of {loads_checked} loads with read_addr moving)")
        return 0
    if result["problems"] or result["bench"] != "PASS" or loads_checked == 0 or violations or unchecked:
        say(f"FAIL ({summary})")
        return 1
    say(f"PASS, read_addr steady over the two core edges before each of {loads_checked} read_hold loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : functional patch from the patched RTL's netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import time
from collections import defaultdict

# Random patterns only propose which nets agree; every agreement that the
# patch relies on is proved by ABC's combinational equivalence check.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
TEST_PORTS = ("scan_en", "test_mode")
NEW_FLOP = "sg13g2_sdfrbpq_1"
TAP_BUFFER = "sg13g2_buf_2"


def say(text):
    print(f"eco_netlist: {text}", flush=True)


# ============================================================================
# Liberty
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = set()
        self.sequential = False
        self.macro = False


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise SystemExit(f"eco_netlist: unbalanced Liberty group at {start}")


def python_function(function):
    # Liberty's ! binds to the next name or group; it becomes an XOR with
    # the all-ones mask, because Python's ~ has no width.
    text = function.replace(" ", "").replace("*", "&").replace("+", "|")
    out = []
    position = 0
    while position < len(text):
        char = text[position]
        if char != "!":
            out.append(char)
            position += 1
            continue
        position += 1
        if text[position] == "(":
            end = position
            depth = 0
            while True:
                if text[end] == "(":
                    depth += 1
                elif text[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            operand = text[position:end + 1]
            position = end + 1
        else:
            match = re.match(r"\w+", text[position:])
            operand = match.group(0)
            position += len(operand)
        inner = python_function(operand[1:-1]) if operand.startswith("(") else operand
        out.append(f"(M^({inner}))")
    result = "".join(out)
    return {"0": "0", "1": "M"}.get(result, result)


def read_liberty(path, masters, macro=False):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = block_end(text, match.end() - 1)
        body = text[match.end():end]
        master = masters.setdefault(match.group(1), Master(match.group(1)))
        master.macro = macro
        master.sequential = macro or bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) \
            or "clock_gating_integrated_cell" in body
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            name = pin.group(2)
            if "[" in name:
                continue
            pin_end = block_end(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if pin.group(1) == "bus":
                master.buses.add(name)
            if direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                master.outputs[name] = function.group(1) if function and not master.sequential else None
            elif direction.group(1) == "input":
                master.inputs.add(name)


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ_]+|\d+|[.(),{}\[\]:]")


def odb_name(token):
    # Escaped names keep their brackets, which the database escapes
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.cells = {}
        self.widths = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, tokens[1:])
                continue
            if keyword == "assign":
                raise SystemExit(f"eco_netlist: {path}: assign statements are not read")
            self.instance(tokens, masters)

    def declare(self, keyword, tokens):
        msb = lsb = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            if msb is not None:
                self.widths[odb_name(name)] = (msb, lsb)
            if keyword != "wire":
                self.ports[odb_name(name)] = keyword

    def bits(self, tokens, position):
        # One expression: name, name[i], name[m:l], {list} or a constant
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                inner, position = self.bits(tokens, position)
                bits += inner
            return bits, position + 1
        if "'" in token:
            digits = token.split("'")[1][1:].replace("_", "")
            return [f"const{digit}" for digit in digits], position + 1
        name = odb_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    def instance(self, tokens, masters):
        master_name, name = tokens[0], odb_name(tokens[1])
        master = masters.get(master_name)
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            bits, position = self.bits(tokens, position)
            position += 1
            if len(bits) == 1 and not (master and pin in master.buses):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.cells[name] = (master_name, pins)


# ============================================================================
# Graph and simulation
# ============================================================================

def base_pin(pin):
    return pin.split("[")[0]


def register_key(name):
    # Flop names carry Yosys's cell type, which follows the enable and reset
    # that synthesis found, so registers are matched without it.
    return re.sub(r"\$_\w+_$", "", name)


class Graph:
    def __init__(self, netlist, masters, label, renames=None):
        self.label = label
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.leaves = {}
        self.gates = {}
        self.keys = {}
        unknown = set()
        for name, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master is None:
                unknown.add(master_name)
                continue
            key = register_key(name) if master.sequential else name
            key = (renames or {}).get(key, key)
            self.keys[key] = name
            for pin, net in pins.items():
                if base_pin(pin) in master.outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco_netlist: {label}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if master.sequential:
                        self.leaves[net] = (key, pin)
                elif base_pin(pin) in master.inputs:
                    self.loads[net].append((name, pin))
                    if master.sequential:
                        self.sinks[(key, pin)] = net
            if not master.sequential and master.outputs:
                self.gates[name] = master
        self.unknown = unknown
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[port] = ("port", port)

    def cone_order(self, nets):
        # Comb cells that the nets depend on, inputs first
        order = []
        state = {}
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                driver = self.driver.get(net)
                if driver is None or driver[0] not in self.gates:
                    continue
                cell = driver[0]
                if done:
                    if state.get(cell) != 2:
                        state[cell] = 2
                        order.append(cell)
                    continue
                if cell in state:
                    continue
                state[cell] = 1
                stack.append((net, True))
                for pin, source in self.netlist.cells[cell][1].items():
                    if base_pin(pin) in self.gates[cell].inputs and source not in state:
                        stack.append((source, False))
        return order


class Simulator:
    def __init__(self, masters, seed):
        self.masters = masters
        self.generator = random.Random(seed)
        self.leaf_values = {}
        self.functions = {}

    def leaf(self, key, test_free):
        if key[0] == "test" and not test_free:
            return 0
        if key not in self.leaf_values:
            self.leaf_values[key] = self.generator.getrandbits(WIDTH)
        return self.leaf_values[key]

    def function(self, master, pin):
        if (master.name, pin) not in self.functions:
            expression = python_function(master.outputs[pin])
            names = sorted(master.inputs)
            self.functions[(master.name, pin)] = (
                eval(f"lambda M, {', '.join(names) or '_'}: {expression}") if names
                else eval(f"lambda M: {expression}"), names)
        return self.functions[(master.name, pin)]

    def run(self, graph, test_free, test_leaves):
        values = {}
        for net, key in graph.leaves.items():
            values[net] = self.leaf(("test", test_leaves[net]) if net in test_leaves else key, test_free)
        values["const0"] = 0
        values["const1"] = MASK
        for cell in graph.cone_order(list(graph.driver)):
            master = graph.gates[cell]
            pins = graph.netlist.cells[cell][1]
            for pin in master.outputs:
                if pin not in pins:
                    continue
                function, names = self.function(master, pin)
                arguments = [values.get(pins.get(name), 0) for name in names]
                values[pins[pin]] = function(MASK, *arguments)
        return values


def test_leaves(graph):
    # The pads' core-side outputs of the static test inputs
    found = {}
    for name, (master_name, pins) in graph.netlist.cells.items():
        if master_name.startswith("sg13g2_IOPadIn") and pins.get("pad") in TEST_PORTS:
            found[pins["p2c"]] = pins["pad"]
    if len(found) != len(TEST_PORTS):
        raise SystemExit(f"eco_netlist: {graph.label}: pads of {TEST_PORTS} not found")
    return found


# ============================================================================
# Proof
# ============================================================================

def truth_rows(simulator, master, pin):
    function, names = simulator.function(master, pin)
    rows = []
    for value in range(1 << len(names)):
        arguments = [(value >> index) & 1 for index in range(len(names))]
        if function(1, *arguments) & 1:
            rows.append("".join(str(bit) for bit in arguments))
    return names, rows


def write_blif(path, graph, simulator, outputs, inputs, constants):
    # Combinational cones of the outputs; every leaf is an input of the
    # model, and the leaves listed in constants are tied to 0.
    names = {}

    def signal(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model cone", ".inputs " + " ".join(inputs), ".outputs " + " ".join(f"o{i}" for i in range(len(outputs)))]
    for net in graph.leaves:
        key = constants.get(net)
        if key == "zero":
            lines.append(f".names {signal(net)}")
        else:
            lines.append(f".names {key} {signal(net)}\n1 1")
    for net in ("const0", "const1"):
        lines.append(f".names {signal(net)}" + ("\n1" if net == "const1" else ""))
    for cell in graph.cone_order(outputs):
        master = graph.gates[cell]
        pins = graph.netlist.cells[cell][1]
        for pin in master.outputs:
            if pin not in pins:
                continue
            arguments, rows = truth_rows(simulator, master, pin)
            sources = [signal(pins.get(name, "const0")) for name in arguments]
            lines.append(f".names {' '.join(sources)} {signal(pins[pin])}")
            lines += [f"{row} 1" for row in rows] if arguments else (["1"] if rows else [])
    for index, net in enumerate(outputs):
        lines.append(f".names {signal(net)} o{index}\n1 1")

    # Undriven nets read 0, as in the simulation
    defined = {line.split("\n")[0].split()[-1] for line in lines if line.startswith(".names")}
    for net, name in names.items():
        if name not in defined:
            lines.append(f".names {name}")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(label, pairs, graph_a, graph_b, simulator, leaf_names, test_free, folder, tied=()):
    # ABC's combinational equivalence of the listed net pairs; a pair that
    # fails is reported and the proof runs again without it. The leaves in
    # tied read 0 on the second side only.
    pending = list(pairs)
    failed = []
    for attempt in range(64):
        if not pending:
            return failed
        inputs = sorted(set(leaf_names.values()))
        files = []
        for tag, graph, column in (("a", graph_a, 0), ("b", graph_b, 1)):
            constants = {}
            for net in graph.leaves:
                constants[net] = leaf_names.get((graph.label, net), "zero")
                if not test_free and constants[net].startswith("test_"):
                    constants[net] = "zero"
                if tag == "b" and net in tied:
                    constants[net] = "zero"
            path = os.path.join(folder, f"{label}_{tag}.blif")
            write_blif(path, graph, simulator, [pair[column] for pair in pending], inputs, constants)
            files.append(path)
        result = subprocess.run(["yosys-abc", "-c", f"cec {files[0]} {files[1]}"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            say(f"{label}: {len(pending)} pairs proved equal by ABC")
            return failed
        match = re.search(r"Verification failed for at least \d+ outputs?:\s+o(\d+)", text)
        if not match:
            raise SystemExit(f"eco_netlist: {label}: ABC gave no verdict:\n{text[-2000:]}")
        index = int(match.group(1))
        failed.append(pending.pop(index))
    raise SystemExit(f"eco_netlist: {label}: more than 64 pairs failed the proof")


# ============================================================================
# Patch
# ============================================================================

def check(args, masters):
    # Every sink pin of the synthesised netlist against its twin in the
    # layout's netlist, in functional mode
    gold = Graph(Netlist(args.patched, masters), masters, "gold")
    renames = dict(item.split("=", 1) for item in args.rename)
    gate = Graph(Netlist(args.database, masters), masters, "gate", renames)
    unknown = sorted(spare for spare, register in renames.items() if register not in gate.keys)
    if unknown:
        raise SystemExit(f"eco_netlist: --rename names no register of {args.database}: {' '.join(unknown)}")
    simulator = Simulator(masters, args.seed)
    tests = {"gold": test_leaves(gold), "gate": test_leaves(gate)}
    leaf_names = {}
    for label, graph in (("gold", gold), ("gate", gate)):
        for net, key in graph.leaves.items():
            tag = f"test_{tests[label][net]}" if net in tests[label] else "l_" + "_".join(key)
            leaf_names[(label, net)] = re.sub(r"\W", "_", tag)
    missing = sorted(sink for sink in gold.sinks if sink not in gate.sinks)
    pairs = [(gold.sinks[sink], gate.sinks[sink]) for sink in gold.sinks if sink in gate.sinks]
    folder = os.path.join(os.path.dirname(os.path.abspath(args.out)), "check_proof")
    os.makedirs(folder, exist_ok=True)
    failed = prove("check", pairs, gold, gate, simulator, leaf_names, False, folder)
    by_net = defaultdict(list)
    for sink, net in gold.sinks.items():
        by_net[net].append(sink)

    # A register that the layout lacks altogether is harmless when every
    # compared pin holds: the proof then shows that no pin reads it. Its own
    # pins are listed and not compared.
    absent = sorted({sink[0] for sink in missing if sink[0] not in gate.keys})
    missing = [sink for sink in missing if sink[0] in gate.keys]
    lines = [f"{len(pairs)} sink pins compared, {len(failed)} differ, {len(missing)} missing from {args.database}, "
             f"{len(absent)} registers unread and absent"]
    lines += [f"differs {'/'.join(sink)}" for gold_net, _ in failed for sink in by_net[gold_net]]
    lines += [f"missing {'/'.join(sink)}" for sink in missing]
    lines += [f"absent {key}" for key in absent]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(lines[0])
    if failed or missing:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", help="synthesised netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the closed or ECO database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="Liberty of pads, SRAMs and partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="compare the two netlists' sinks only")
    parser.add_argument("--rename", action="append", default=[], metavar="SPARE=REGISTER",
                        help="a spare flop of the database that holds a register of the synthesis")
    args = parser.parse_args()
    started = time.time()

    masters = {}
    for path in args.liberty:
        read_liberty(path, masters)
    for path in args.macros:
        read_liberty(path, masters, macro=True)
    if args.check:
        check(args, masters)
        return
    if not args.frozen:
        parser.error("--frozen is needed to build a patch")

    graphs = {}
    for label, path in (("frozen", args.frozen), ("patched", args.patched), ("database", args.database)):
        graphs[label] = Graph(Netlist(path, masters), masters, label)
        say(f"{label}: {len(graphs[label].netlist.cells)} cells, {len(graphs[label].gates)} gates, "
            f"{len(graphs[label].leaves)} leaves, {len(graphs[label].sinks)} sink pins")
    frozen, patched, database = graphs["frozen"], graphs["patched"], graphs["database"]
    missing = (patched.unknown | frozen.unknown) - {"ecr_corr"}
    if missing:
        raise SystemExit(f"eco_netlist: no Liberty for {sorted(missing)}")

    # ------------------------------------------------------------------------
    # Signatures
    # ------------------------------------------------------------------------

    simulator = Simulator(masters, args.seed)
    tests = {label: test_leaves(graph) for label, graph in graphs.items()}
    functional = {label: simulator.run(graph, False, tests[label]) for label, graph in graphs.items()}
    every_mode = {label: simulator.run(graph, True, tests[label]) for label, graph in graphs.items()}

    # Leaf names shared by the proofs: one input per register pin, port or
    # test input
    leaf_names = {}
    for label, graph in graphs.items():
        for net, key in graph.leaves.items():
            tag = f"test_{tests[label][net]}" if net in tests[label] else "l_" + "_".join(key)
            leaf_names[(label, net)] = re.sub(r"\W", "_", tag)

    # ------------------------------------------------------------------------
    # Changed sinks
    # ------------------------------------------------------------------------

    changed = []
    equal = []
    for sink, net in patched.sinks.items():
        if sink not in frozen.sinks:
            continue
        old_net = frozen.sinks[sink]
        if functional["patched"].get(net, 0) != functional["frozen"].get(old_net, 0):
            changed.append(sink)
        else:
            equal.append(sink)
    removed = sorted(key for key in {sink[0] for sink in frozen.sinks} - {sink[0] for sink in patched.sinks})
    folder = os.path.join(os.path.dirname(os.path.abspath(args.out)), "patch_proof")
    os.makedirs(folder, exist_ok=True)
    failed = prove("sinks", [(frozen.sinks[sink], patched.sinks[sink]) for sink in equal],
                   frozen, patched, simulator, leaf_names, False, folder)
    failed_sinks = {pair for pair in failed}
    for sink in equal:
        if (frozen.sinks[sink], patched.sinks[sink]) in failed_sinks:
            changed.append(sink)
    say(f"{len(changed)} sink pins changed, {len(equal) - len(failed)} proved unchanged")
    for sink in sorted(changed):
        say(f"  changed {sink[0]}/{sink[1]}")

    # ------------------------------------------------------------------------
    # Registers that the patched synthesis drops
    # ------------------------------------------------------------------------

    # Synthesis drops a register that no output observes, and one run may
    # find that where the other did not. Such a flop is removed with the
    # logic that only it feeds, and every sink that reads it is rebuilt from
    # its patched cone, once the frozen function of that sink is proved not
    # to depend on any dropped register.
    dropped = {}
    for key in removed:
        cell = database.keys.get(key)
        if cell is None:
            continue
        master_name = database.netlist.cells[cell][0]
        if not master_name.startswith("sg13g2_sdf"):
            raise SystemExit(f"eco_netlist: {key} is gone from the patched netlist, and it is a {master_name}, "
                             f"which the patch cannot remove")
        dropped[cell] = key
    dropped_nets = {net for cell in dropped for pin, net in database.netlist.cells[cell][1].items()
                    if base_pin(pin) in masters[database.netlist.cells[cell][0]].outputs}

    # Scan links through a dropped flop are closed around it: the next
    # scan input takes the scan input of the first dropped flop of the run.
    # Scan inputs are the flops' SCD, the lockup latches' D, the
    # partition's scan_in and the chain ends at the scan multiplexers.
    def scan_input(cell, pin):
        master_name = database.netlist.cells[cell][0]
        return (pin == "SCD" and master_name.startswith("sg13g2_sdf")) or base_pin(pin) == "scan_in" \
            or (pin == "D" and cell.startswith("scan_lockup_")) \
            or (pin == "A1" and re.match(r"u_scan_mux_\d+$", cell) is not None)

    def scan_source(net):
        while net in database.driver:
            cell = database.driver[net][0]
            if not re.match(r"sg13g2_(buf|dlygate)", database.netlist.cells[cell][0]):
                return cell
            net = database.netlist.cells[cell][1].get("A")
        return None

    stitched = {}
    for cell, (_, pins) in database.netlist.cells.items():
        if cell in dropped:
            continue
        for pin, net in pins.items():
            if net not in database.driver or not scan_input(cell, pin):
                continue
            source = scan_source(net)
            while source in dropped:
                net = database.netlist.cells[source][1]["SCD"]
                source = scan_source(net)
            if net != pins[pin]:
                stitched[(cell, pin)] = net

    # Sinks in the fanout of each dropped flop, through gates
    tainted = set()
    readers = defaultdict(set)
    refused = []
    for cell, key in sorted(dropped.items()):
        stack = [net for pin, net in database.netlist.cells[cell][1].items()
                 if base_pin(pin) in masters[database.netlist.cells[cell][0]].outputs]
        seen = set(stack)
        while stack:
            net = stack.pop()
            if database.netlist.ports.get(net) == "output":
                refused.append(f"{key} drives port {net}")
            for load, pin in database.loads[net]:
                if load in dropped or (load, pin) in stitched:
                    continue
                master = masters[database.netlist.cells[load][0]]
                if load in database.gates:
                    for output in master.outputs:
                        out = database.netlist.cells[load][1].get(output)
                        if out is not None and out not in seen:
                            seen.add(out)
                            stack.append(out)
                elif master.macro:
                    refused.append(f"{key} drives macro pin {load}/{pin}")
                elif master.sequential:
                    readers[(register_key(load), pin)].add(key)
        tainted |= seen
    for sink, keys in sorted(readers.items()):
        if sink not in patched.sinks or sink not in frozen.sinks:
            refused.append(f"{', '.join(sorted(keys))} read by {sink[0]}/{sink[1]}, which the patched netlist lacks")
    if refused:
        raise SystemExit("eco_netlist: registers gone from the patched netlist cannot be removed:\n  "
                         + "\n  ".join(refused))

    # Each reader's frozen cone must give the same with every dropped
    # register at 0, so that its patched cone, which lacks them, can stand
    # in. Random patterns find the readers that plainly depend on one, and
    # ABC proves the others independent.
    frozen_dropped = {net for net, leaf in frozen.leaves.items() if leaf[0] in dropped.values()}
    held = {frozen.leaves[net]: simulator.leaf_values[frozen.leaves[net]] for net in frozen_dropped}
    simulator.leaf_values.update({leaf: 0 for leaf in held})
    zeroed = simulator.run(frozen, False, tests["frozen"])
    simulator.leaf_values.update(held)
    dependent = {sink for sink in readers if zeroed.get(frozen.sinks[sink], 0)
                 != functional["frozen"].get(frozen.sinks[sink], 0)}
    pairs = [(frozen.sinks[sink], frozen.sinks[sink]) for sink in sorted(readers) if sink not in dependent]
    failed = set(prove("dropped", pairs, frozen, frozen, simulator, leaf_names, False, folder, frozen_dropped))
    dependent |= {sink for sink in readers if (frozen.sinks[sink], frozen.sinks[sink]) in failed}
    needed = [f"{sink[0]}/{sink[1]} depends on {', '.join(sorted(readers[sink]))}" for sink in sorted(dependent)]
    if needed:
        raise SystemExit("eco_netlist: registers gone from the patched netlist still decide sinks of the frozen "
                         "netlist:\n  " + "\n  ".join(needed))
    rebuilt = sorted(sink for sink in readers if sink not in changed)
    changed += rebuilt
    if dropped:
        say(f"{len(dropped)} registers gone from the patched netlist are removed, {len(readers)} sink pins read "
            f"them, {len(stitched)} scan inputs are linked around them")
    for key in sorted(dropped.values()):
        say(f"  removed {key}")
    for sink in rebuilt:
        say(f"  changed {sink[0]}/{sink[1]}, reads a removed register")

    # ------------------------------------------------------------------------
    # Database nets by function
    # ------------------------------------------------------------------------

    # A database net can stand in for a patched net when both agree in
    # every mode and it reads no dropped register. Buffer, delay and clock
    # tree outputs are taken last, so that the patch taps a net at its
    # source.
    def rank(net):
        driver = database.driver.get(net)
        if driver is None:
            return 3
        master = database.netlist.cells[driver[0]][0]
        if re.match(r"sg13g2_(buf|dlygate|inv_16|antenna|tie)", master) or driver[0].startswith("clk"):
            return 2
        return 0 if net in database.leaves else 1

    by_function = defaultdict(list)
    for net in database.driver:
        value = functional["database"].get(net)
        if value is None or value in (0, MASK) or net in tainted:
            continue
        by_function[(value, every_mode["database"][net])].append(net)
    for nets in by_function.values():
        nets.sort(key=lambda net: (rank(net), net))

    # ------------------------------------------------------------------------
    # Cones of the changed sinks
    # ------------------------------------------------------------------------

    database_nets = set(database.driver) | set(database.loads)

    # Clock gates of the patched netlist that the database lacks. Each is
    # added under its patched name; its enable is built like a changed
    # sink's cone, and its clock and test enable join nets of the database
    # below.
    new_gates = sorted(cell for cell, (master_name, pins) in patched.netlist.cells.items()
                       if master_name in masters and "GCLK" in masters[master_name].outputs
                       and cell not in database.keys and pins.get("GCLK") in patched.loads)

    # A tap that the proof rejects is banned and the cones are built again
    banned = set()
    for attempt in range(8):
        new_cells = {}
        new_flops = {}
        realized = {}
        reused = []
        reconnect = []
        counter = [0]

        def new_net():
            counter[0] += 1
            return f"eco_net_{counter[0]}"

        # A gate's output that the patch reads feeds one new buffer beside
        # the gate, which drives the new loads, so that the existing paths
        # through the gate keep their load and timing.
        taps = {}

        def isolated(database_net):
            if database_net in database.leaves:
                return database_net
            if database_net not in taps:
                taps[database_net] = new_net()
                name = f"eco_tap_{len(taps)}"
                new_cells[name] = (TAP_BUFFER, {"A": database_net, "X": taps[database_net]})
            return taps[database_net]

        def realize(net):
            if net in realized:
                return realized[net]
            if net in ("const0", "const1"):
                raise SystemExit("eco_netlist: a constant reaches a sink pin directly")
            if net in patched.leaves:
                key, pin = patched.leaves[net]
                if key == "port":
                    raise SystemExit(f"eco_netlist: port {pin} feeds the patch directly")
                cell = database.keys.get(key)
                if cell is not None:
                    database_net = database.netlist.cells[cell][1].get(pin)
                    if database_net is None:
                        raise SystemExit(f"eco_netlist: {cell}/{pin} is open in the database")
                    realized[net] = database_net
                    return database_net
                # A new register's output keeps its patched name, which the
                # equivalence check pairs by
                flop_name = patched.keys[key]
                realized[net] = net if net not in database_nets else new_net()
                new_flops[flop_name] = {"Q": realized[net]}
                master_name, pins = patched.netlist.cells[flop_name]
                if not master_name.startswith("sg13g2_dfrbpq"):
                    raise SystemExit(f"eco_netlist: new register {flop_name} is a {master_name}")
                new_flops[flop_name]["D"] = realize(pins["D"])
                new_flops[flop_name]["CLK"] = pins["CLK"]
                new_flops[flop_name]["RESET_B"] = pins["RESET_B"]
                return realized[net]
            if net not in patched.driver:
                raise SystemExit(f"eco_netlist: {net} is undriven in the patched netlist")
            value = functional["patched"][net]
            if value not in (0, MASK):
                candidates = [candidate for candidate in by_function.get((value, every_mode["patched"][net]), [])
                              if (candidate, net) not in banned]
                if candidates:
                    realized[net] = isolated(candidates[0])
                    reused.append((candidates[0], net))
                    return realized[net]
            cell, pin = patched.driver[net]
            master_name, pins = patched.netlist.cells[cell]
            output = new_net()
            realized[net] = output
            name = f"eco_{cell.strip('_')}"
            connections = {pin: output}
            for input_pin in sorted(patched.gates[cell].inputs):
                connections[input_pin] = realize(pins[input_pin])
            new_cells[name] = (master_name, connections)
            return output

        for sink in sorted(changed):
            key, pin = sink
            cell = database.keys.get(key)
            if cell is None:
                raise SystemExit(f"eco_netlist: changed sink {key} is not in the database")
            reconnect.append((cell, pin, realize(patched.sinks[sink])))
        enables = {gate: realize(patched.netlist.cells[gate][1]["GATE"]) for gate in new_gates}

        # Every net taken from the database is proved equal to its patched twin
        failed = prove("taps", reused, database, patched, simulator, leaf_names, True, folder)
        if not failed:
            break
        say(f"{len(failed)} taps rejected by the proof, cones built again")
        banned |= set(failed)
    else:
        raise SystemExit("eco_netlist: taps still rejected after 8 rounds")
    reconnect += [(cell, pin, net) for (cell, pin), net in sorted(stitched.items())]

    # ------------------------------------------------------------------------
    # Clock and reset of the new flops
    # ------------------------------------------------------------------------

    # A new flop takes its clock and reset from an existing flop that has the
    # same ones, the nearest once placed, and so joins a leaf of each tree.
    # Every such net is proved equal to the patched one.
    # A new flop behind a new clock gate takes the gate's output, and the
    # gate takes its clock and test enable from the nets of an existing flop
    # in the same way, both proved equal to the patched ones.
    gate_output = {patched.netlist.cells[gate][1]["GCLK"]: gate for gate in new_gates}
    new_gate_pins = {gate: {"GATE": enables[gate], "GCLK": new_net()} for gate in new_gates}
    groups = {}

    def group_of(pin, net, name, members_by_function):
        members = members_by_function.get((functional["patched"].get(net), every_mode["patched"].get(net)))
        if not members:
            source = f", from {patched.driver[net][0]}" if net in patched.driver else ""
            raise SystemExit(f"eco_netlist: no database flop shares the {pin} net of {name} ({net}{source})")
        members = sorted(members)
        tag = f"{pin.lower()}_{len(groups)}"
        for known, known_members in groups.items():
            if known_members == members and known.startswith(pin.lower()):
                tag = known
        if tag not in groups:
            groups[tag] = members
            pairs = [(database.netlist.cells[member][1][pin], net) for member in members]
            failed = prove(tag, sorted(set(pairs)), database, patched, simulator, leaf_names, True, folder)
            if failed:
                raise SystemExit(f"eco_netlist: {pin} nets differ from the patched one: {failed[:5]}")
        return tag

    for pin in ("CLK", "RESET_B", "SCE"):
        members_by_function = defaultdict(list)
        for sink, net in database.sinks.items():
            cell = database.keys[sink[0]]
            if sink[1] == pin and cell not in dropped and database.netlist.cells[cell][0].startswith("sg13g2_sdf"):
                members_by_function[(functional["database"].get(net), every_mode["database"].get(net))].append(cell)
        if pin != "SCE":
            for name, flop in new_flops.items():
                if pin == "CLK" and flop[pin] in gate_output:
                    flop[pin] = new_gate_pins[gate_output[flop[pin]]]["GCLK"]
                    continue
                flop[pin] = group_of(pin, flop[pin], name, members_by_function)
        if pin != "RESET_B":
            for gate in new_gates:
                new_gate_pins[gate][pin] = group_of(pin, patched.netlist.cells[gate][1][pin], gate,
                                                    members_by_function)
    unclocked = sorted(gate for gate in new_gates
                       if new_gate_pins[gate]["GCLK"] not in {flop["CLK"] for flop in new_flops.values()})
    if unclocked:
        raise SystemExit(f"eco_netlist: new clock gates {unclocked} clock no new flop")

    # ------------------------------------------------------------------------
    # Dead cells
    # ------------------------------------------------------------------------

    def live_cells(reconnected, extra_loads, gone):
        moved = {(cell, pin) for cell, pin, _ in reconnected}
        live_nets = set(extra_loads)
        for name, (master_name, pins) in database.netlist.cells.items():
            master = masters.get(master_name)
            if master is None or not master.sequential or name in gone:
                continue
            for pin, net in pins.items():
                if base_pin(pin) in master.inputs and (name, pin) not in moved:
                    live_nets.add(net)
        live_nets |= {port for port, direction in database.netlist.ports.items() if direction == "output"}
        live = set()
        stack = list(live_nets)
        while stack:
            net = stack.pop()
            driver = database.driver.get(net)
            if driver is None or driver[0] not in database.gates or driver[0] in live:
                continue
            live.add(driver[0])
            master = database.gates[driver[0]]
            for pin, source in database.netlist.cells[driver[0]][1].items():
                if base_pin(pin) in master.inputs and source not in live_nets and (driver[0], pin) not in moved:
                    live_nets.add(source)
                    stack.append(source)
        return live, live_nets

    used = {net for _, connections in new_cells.values() for net in connections.values()}
    used |= {flop[pin] for flop in new_flops.values() for pin in ("D", "Q")}
    used |= {pins["GATE"] for pins in new_gate_pins.values()}
    used |= {net for _, _, net in reconnect}
    live_before, _ = live_cells([], set(), ())
    live_after, nets_after = live_cells(reconnect, used, dropped)
    dead = sorted(live_before - live_after)
    dead_nets = {database.netlist.cells[cell][1][pin] for cell in dead
                 for pin in database.gates[cell].outputs if pin in database.netlist.cells[cell][1]}
    dead_nets |= dropped_nets

    # Nothing that stays may read a removed flop
    moved = {(cell, pin) for cell, pin, _ in reconnect}
    left = sorted(f"{load}/{pin}" for net in dropped_nets & nets_after for load, pin in database.loads[net]
                  if (load, pin) not in moved and load not in dropped
                  and (load in live_after or masters[database.netlist.cells[load][0]].sequential))
    if left:
        raise SystemExit(f"eco_netlist: removed registers would still be read by {left[:10]}")
    diodes = sorted(name for name, (master_name, pins) in database.netlist.cells.items()
                    if master_name == "sg13g2_antennanp" and pins.get("A") in dead_nets)

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------

    def braced(items):
        return " ".join("{" + item + "}" for item in items)

    with open(args.out, "w") as handle:
        handle.write(f"# Functional patch written by flow/eco_netlist.py from {args.patched},\n")
        handle.write(f"# {args.frozen} and {args.database}\n")
        for tag, members in sorted(groups.items()):
            handle.write(f"group {braced([tag] + members)}\n")
        for name, (master_name, connections) in sorted(new_cells.items()):
            pairs = [item for pin, net in sorted(connections.items()) for item in (pin, net)]
            handle.write(f"cell {braced([name, master_name] + pairs)}\n")
        for gate in new_gates:
            pairs = [item for pin in ("GATE", "GCLK", "CLK", "SCE") for item in (pin, new_gate_pins[gate][pin])]
            handle.write(f"gate {braced([gate, patched.netlist.cells[gate][0]] + pairs)}\n")
        for name, flop in sorted(new_flops.items()):
            pairs = [item for pin in ("D", "Q", "CLK", "RESET_B") for item in (pin, flop[pin])]
            handle.write(f"flop {braced([name, NEW_FLOP] + pairs)}\n")
        for cell, pin, net in reconnect:
            handle.write(f"connect {braced([cell, pin, net])}\n")
        for cell in dead + sorted(dropped) + diodes:
            handle.write(f"remove {braced([cell, database.netlist.cells[cell][0]])}\n")

    for gate in new_gates:
        clocked = sum(1 for flop in new_flops.values() if flop["CLK"] == new_gate_pins[gate]["GCLK"])
        say(f"new clock gate {gate} ({patched.netlist.cells[gate][0]}) clocks {clocked} new flops, its clock "
            f"from group {new_gate_pins[gate]['CLK']}, its test enable from group {new_gate_pins[gate]['SCE']}")
    say(f"patch: {len(new_cells)} gates and {len(new_flops)} flops added, {len(reconnect)} sink pins "
        f"reconnected, {len(reused)} database nets tapped ({len(taps)} behind a buffer), {len(dead)} dead "
        f"cells and {len(diodes)} diodes removed ({time.time() - started:.0f} s)")
    by_master = defaultdict(int)
    for master_name, _ in new_cells.values():
        by_master[master_name] += 1
    say("added gates: " + ", ".join(f"{name} {count}" for name, count in sorted(by_master.items())))


if __name__ == "__main__":
    main()

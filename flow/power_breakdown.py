# ============================================================================
# power_breakdown.py : sign-off power by unit and cell kind
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = ("internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("flops", "clock gates", "clock tree buffers", "delay cells", "other logic", "SRAMs",
         "partition", "pads", "physical-only")
CLASSES = ("data", "scan", "reset")
SCAN_PINS = {"SCD", "SCE", "scan_en", "scan_in", "test_mode"}
RESET_PINS = {"RESET_B", "SET_B", "rst_n"}

PHYSICAL = "physical-only"
CLOCK_TREE = "clock tree"
SHARED = "shared logic"
SPARE = "spare cells"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
IO_LEF = KIT / "sg13g2_io/lef/sg13g2_io.lef"
SRAM_LIB = KIT / "sg13g2_sram/lib/{}_typ_1p20V_25C.lib"


class Refusal(Exception):
    pass


# A folder as the command line named it, relative to the checkout where it
# lies below it, so that a record names no machine's folder
def shown(folder):
    text = os.path.normpath(str(folder))
    if os.path.isabs(text):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        if text.startswith(root + os.sep):
            return os.path.relpath(text, root)
    return text


# ----------------------------------------------------------------------------
# Hierarchy rules of each level
# ----------------------------------------------------------------------------

SRAM_GROUPS = {"win": "window SRAMs", "tpl": "template SRAMs", "map": "map SRAMs"}
CORE_PORTS = (("win_", "window port"), ("map_", "map port"), ("gen_win_port[", "window port"),
              ("gen_map_port[", "map port"), ("gen_map_read[", "map port"), ("skip_", "skip"), ("step_", "skip"))


def top_unit(name):
    if not name.startswith("u_core."):
        return None
    path = name[len("u_core."):]
    if path == "u_corr":
        return "partition"
    found = re.match(r"u_(win|tpl|map)\d+\.", path)
    if found:
        return SRAM_GROUPS[found.group(1)]
    found = re.match(r"u_(\w+?)\.", path)
    if found:
        return found.group(1)
    for prefix, unit in CORE_PORTS:
        if path.startswith(prefix):
            return unit
    raise Refusal(f"{name}: a core register that no rule places")


def partition_unit(name):
    if name.startswith("gen_lane["):
        return "lanes"
    if name.startswith("u_reference."):
        return "reference"
    if name.startswith("u_result."):
        return "result"
    if re.match(r"(in_valid|in_first|in_data|broadcast|group_sample)\b", name) or name.startswith(("gen_group[", "u_broadcast_gate.")):
        return "input and broadcast"
    if re.match(r"(u_|gen_)\w*(\[\d+\])*\.", name):
        raise Refusal(f"{name}: a hierarchical name that no rule places")
    return None


LEVELS = {"frontage_ecr": top_unit, "ecr_corr": partition_unit}

RULES = [
    ("fill, decap and tap cells, I/O fillers and corners, bond pads", "physical-only"),
    ("I/O pad cells", "pads"),
    ("top: u_core.u_NAME.*", "NAME, but u_win*, u_tpl*, u_map* to their SRAM group, u_corr to partition"),
    ("top: core registers u_core.win_*, map_*, gen_win_port[*], gen_map_port[*], gen_map_read[*], skip_*, step_*",
     "window port, map port, skip"),
    ("partition: gen_lane[*], u_reference.*, u_result.*", "lanes, reference, result"),
    ("partition: in_*, broadcast*, group_sample*, gen_group[*], u_broadcast_gate.*", "input and broadcast"),
    ("flop or latch without a hierarchical name", "as rows 9 to 11, seeing through logic and such flops"),
    ("buffer, inverter, mux or clock gate on a clock path", "the unit of the clock pins it reaches if "
     "they are in one, else clock tree"),
    ("other cell (logic, buffer, delay cell, tie) reaching data pins", "the unit of those pins if they "
     "are in one"),
    ("same, reaching no data pin, but scan or else reset pins", "the unit of those pins if they are in "
     "one"),
    ("same, reaching several units, or only ports and pads", "the unit of the registers and macros "
     "driving it if they are in one, else shared logic"),
    ("antenna diode, dummy load on a clock net", "the unit of its net's driver, or on a net from a port "
     "or pad the unit of the net's loads"),
    ("spare cell (spare_*) reaching nothing", "spare cells"),
]


# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------

LIBERTY_ITEM = re.compile(
    r'\s+|/\*.*?\*/|\\\n'
    r'|(?P<close>\})'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;]?)'
    r'|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)\s*;?(?=\s|$|\})', re.S)


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells):
    text = path.read_text()
    stack = []
    cell = None
    pin = None
    pin_depth = 0
    position = 0
    while position < len(text):
        found = LIBERTY_ITEM.match(text, position)
        if found is None:
            raise Refusal(f"{path}: cannot read the Liberty near offset {position}")
        position = found.end()
        if found.group("close"):
            kind = stack.pop() if stack else None
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif found.group("group"):
            if found.group("end") != "{":
                continue
            kind = found.group("group")
            name = unquote(found.group("args"))
            if kind == "cell" and len(stack) == 1:
                cell = cells.setdefault(name, {"pins": {}, "area": 0.0, "flags": set()})
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                pin = cell["pins"].setdefault(re.sub(r"\[.*", "", name), {})
                pin_depth = 3
            elif kind == "pin" and pin is not None and len(stack) == 3 and stack[2] == "bus":
                pin_depth = 4
            elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 2:
                cell["flags"].add(kind)
            stack.append(kind)
        elif found.group("attr") and cell is not None:
            attribute = found.group("attr")
            value = unquote(found.group("value"))
            if pin is not None and (len(stack) == 3 or (len(stack) == 4 and pin_depth == 4
                                                        and stack[3] == "pin")):
                if attribute in ("direction", "function", "state_function"):
                    pin.setdefault(attribute, value)
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin["clock"] = True
            elif len(stack) == 2:
                if attribute == "area":
                    cell["area"] = float(value)
                elif attribute in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value == "true":
                    cell["flags"].add("physical")
                elif attribute == "clock_gating_integrated_cell":
                    cell["flags"].add("clock gate")
                elif attribute == "cell_footprint":
                    cell["footprint"] = value


def read_lef_macros(path, cells):
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["CLASS"]:
            entry = cells.setdefault(name, {"pins": {}, "area": 0.0, "flags": set()})
            entry["lef_class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"] and not cells[name]["area"]:
            cells[name]["area"] = float(words[1]) * float(words[3])
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None


def load_cells(used, signoff):
    cells = {}
    read_liberty(STDCELL_LIB, cells)
    read_liberty(IO_LIB, cells)
    read_lef_macros(IO_LEF, cells)
    for name in sorted(used):
        if name.startswith("RM_IHPSG13_") and name not in cells:
            path = Path(str(SRAM_LIB).format(name))
            if not path.exists():
                raise Refusal(f"{name}: no typical Liberty in the kit ({path})")
            read_liberty(path, cells)
            cells[name]["flags"].add("sram")

    # Hardened blocks have their Liberty beside sign-off's power run
    missing = [name for name in used if name not in cells and not name.startswith("bondpad_")]
    if missing:
        for path in sorted((signoff / "power").glob("*.lib")):
            read_liberty(path, cells)
        for name in missing:
            if name in cells:
                cells[name]["flags"].add("block")
    for name in used:
        if name.startswith("bondpad_"):
            cells.setdefault(name, {"pins": {}, "area": 0.0, "flags": set()})["flags"].add("bond pad")
        elif name not in cells:
            raise Refusal(f"cell {name}: no Liberty in the kit or beside the power run")
    return cells


def cell_kind(cell, info):
    flags = info["flags"]
    if "physical" in flags or "bond pad" in flags or info.get("lef_class") == "PAD SPACER":
        return PHYSICAL
    if info.get("lef_class", "").startswith("PAD"):
        return "pads"
    if "sram" in flags:
        return "SRAMs"
    if "block" in flags:
        return "partition"
    if "clock gate" in flags:
        return "clock gates"
    if flags & {"ff", "latch"}:
        return "flops"
    if not any(pin.get("direction") == "output" for pin in info["pins"].values()):
        return PHYSICAL
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    return "other logic"


def passes_clock(cell, info):
    # Input pins that carry a clock through the cell: buffers, inverters,
    # the data inputs of a mux and the clock pin of a gate
    if "clock gate" in info["flags"]:
        return {name for name, pin in info["pins"].items() if pin.get("clock")}
    inputs = [name for name, pin in info["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in info["pins"].values() if pin.get("direction") == "output"]
    if len(outputs) != 1 or info["flags"] & {"ff", "latch", "statetable"}:
        return set()
    function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
        return set(inputs)
    if info.get("footprint", "").startswith("mux2"):
        return {"A0", "A1"}
    return set()


# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<select>\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\])"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][\w]+|\d+)"
    r"|(?P<mark>[(){},;.=#])", re.S)


def tokens_of(text, path):
    position = 0
    result = []
    while position < len(text):
        found = VERILOG_TOKEN.match(text, position)
        if found is None:
            raise Refusal(f"{path}: cannot read the netlist near offset {position}")
        position = found.end()
        kind = found.lastgroup
        if kind is not None:
            result.append((kind, found.group(kind)))
    return result


def bits(select):
    numbers = [int(value) for value in select.strip("[]").split(":")]
    if len(numbers) == 1:
        return numbers
    first, last = numbers
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        self.parse(tokens_of(path.read_text(), path))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def expression(self, tokens, index):
        # A net, a bit or range of a bus, a concatenation, a constant or
        # nothing, as a list of nets with None for a constant
        kind, value = tokens[index]
        if kind == "mark" and value == "{":
            nets = []
            index += 1
            while tokens[index] != ("mark", "}"):
                if tokens[index] == ("mark", ","):
                    index += 1
                    continue
                part, index = self.expression(tokens, index)
                nets += part
            return nets, index + 1
        if kind == "number":
            return [None], index + 1
        if kind in ("name", "escaped"):
            index += 1
            if index < len(tokens) and tokens[index][0] == "select":
                selected = bits(tokens[index][1])
                return [f"{value}[{bit}]" for bit in selected], index + 1
            if value in self.ranges:
                return [f"{value}[{bit}]" for bit in self.ranges[value]], index
            return [value], index
        if kind == "mark" and value == ")":
            return [], index
        raise Refusal(f"{self.path}: unexpected {value!r} in a connection")

    def parse(self, tokens):
        index = 0
        statement = []
        while index < len(tokens):
            if tokens[index] == ("mark", ";") or tokens[index] == ("name", "endmodule"):
                if statement:
                    self.statement(statement)
                statement = []
            else:
                statement.append(tokens[index])
            index += 1
        if self.module is None:
            raise Refusal(f"{self.path}: no module")

    def statement(self, words):
        head = words[0][1]
        if head == "module":
            if self.module is not None:
                raise Refusal(f"{self.path}: more than one module, the final netlist must be flat")
            self.module = words[1][1]
            return
        if head in ("input", "output", "inout", "wire"):
            selected = None
            for kind, value in words[1:]:
                if kind == "select":
                    selected = bits(value)
                elif kind in ("name", "escaped"):
                    if selected is not None:
                        self.ranges[value] = selected
                    names = [f"{value}[{bit}]" for bit in selected] if selected else [value]
                    if head == "input":
                        self.inputs.update(names)
                    elif head == "output":
                        self.outputs.update(names)
                    elif head == "inout":
                        self.inputs.update(names)
                        self.outputs.update(names)
            return
        if head == "assign":
            split = words.index(("mark", "="))
            left, _ = self.expression(words, 1)
            right, _ = self.expression(words, split + 1)
            for target, source in zip(left, right):
                if source is not None:
                    self.alias[target] = source
            return
        if words[0][0] not in ("name", "escaped") or len(words) < 3:
            raise Refusal(f"{self.path}: cannot read the statement starting {head!r}")

        # Instance of a cell
        cell = head
        index = 1
        if words[index] == ("mark", "#"):
            depth = 0
            while True:
                index += 1
                if words[index] == ("mark", "("):
                    depth += 1
                elif words[index] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = words[index][1]
        index += 2
        pins = []
        while index < len(words) and words[index] != ("mark", ")"):
            if words[index] == ("mark", ","):
                index += 1
                continue
            if words[index] != ("mark", "."):
                raise Refusal(f"{self.path}: {name}: connections must be by pin name")
            pin = words[index + 1][1]
            nets, index = self.expression(words, index + 3)
            pins.append((pin, nets))
            index += 1
        if name in self.instances:
            raise Refusal(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Instance file and report
# ----------------------------------------------------------------------------

def read_instances(path):
    if not path.is_file():
        raise Refusal(f"{path}: missing")
    lines = path.read_text().split("\n")
    header = lines[0].rstrip("\r").split("\t")
    for column in header:
        if column not in COLUMNS:
            raise Refusal(f"{path}: unknown column {column!r}")
    for column in COLUMNS:
        if column not in header:
            raise Refusal(f"{path}: missing column {column!r}")
    if len(set(header)) != len(header):
        raise Refusal(f"{path}: a column twice in the header")
    where = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        line = line.rstrip("\r")
        if not line:
            if number < len(lines):
                raise Refusal(f"{path}: line {number} is empty")
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Refusal(f"{path}: line {number} has {len(fields)} fields, not {len(header)}")
        name = fields[where["instance"]]
        cell = fields[where["cell"]]
        if not name or not cell:
            raise Refusal(f"{path}: line {number} has no instance or no cell")
        try:
            values = [float(fields[where[column]]) for column in POWERS]
        except ValueError:
            raise Refusal(f"{path}: line {number} has a power that is not a number") from None
        if not all(math.isfinite(value) for value in values):
            raise Refusal(f"{path}: line {number} has a power that is not finite")
        parts = math.fsum(values[:3])
        if abs(parts - values[3]) > 1e-6 * max(abs(values[3]), abs(parts)) + 1e-18:
            raise Refusal(f"{path}: line {number} has a total that is not the sum of its parts")
        if name in rows:
            raise Refusal(f"{path}: line {number} repeats instance {name}")
        rows[name] = (cell, values)
    if not rows:
        raise Refusal(f"{path}: no instance")
    return rows


def figures_of(path):
    try:
        report = json.loads(path.read_text())
    except ValueError:
        raise Refusal(f"{path}: not JSON") from None
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Refusal(f"{path}: no power_mw")
    return report, figures


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, rows, cells, name_rule):
        self.netlist = netlist
        self.rows = rows
        self.cells = cells
        self.name_rule = name_rule
        self.unit = {}
        self.rule = {}
        self.kind = {}
        self.clock_cells = set()
        self.clock_nets = set()
        self.fixed = set()
        self.reach_memo = {}
        self.source_memo = {}
        self.drivers = {}
        self.loads = {}
        self.connect()

    def direction(self, name, pin):
        cell = self.netlist.instances[name][0]
        info = self.cells[cell]["pins"].get(pin)
        if info is None:
            raise Refusal(f"{name}: cell {cell} has no pin {pin}")
        return info.get("direction")

    def connect(self):
        for net in self.netlist.inputs:
            self.drivers.setdefault(self.netlist.net(net), []).append((None, net))
        for net in self.netlist.outputs:
            self.loads.setdefault(self.netlist.net(net), []).append((None, net))
        for name in sorted(self.netlist.instances):
            cell, pins = self.netlist.instances[name]
            if "bond pad" in self.cells[cell]["flags"]:
                continue
            for pin, nets in pins:
                direction = self.direction(name, pin)
                for net in nets:
                    if net is None:
                        continue
                    net = self.netlist.net(net)
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append((name, pin))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, pin))

    def pins_of(self, name, direction):
        cell, pins = self.netlist.instances[name]
        if "bond pad" in self.cells[cell]["flags"]:
            return
        for pin, nets in pins:
            if self.direction(name, pin) in (direction, "inout"):
                for net in nets:
                    if net is not None:
                        yield pin, self.netlist.net(net)

    def is_sequential(self, name):
        return self.kind.get(name) in ("flops", "clock gates")

    def is_macro(self, name):
        return self.kind.get(name) in ("SRAMs", "partition")

    def place(self):
        instances = self.netlist.instances
        unknown = sorted(set(instances) - set(self.rows))
        if unknown:
            raise Refusal(f"{len(unknown)} netlist instances are not in the instances file, "
                          f"first {unknown[0]}")

        # Kinds, and the rules by name
        for name in sorted(self.rows):
            cell = self.rows[name][0]
            if name in instances and instances[name][0] != cell:
                raise Refusal(f"{name}: cell {cell} in the instances file, {instances[name][0]} "
                              f"in the netlist")
            info = self.cells.get(cell)
            if info is None:
                if name in instances:
                    raise Refusal(f"{name}: no Liberty for cell {cell}")
                info = {"pins": {}, "flags": set(), "area": 0.0}
            self.kind[name] = cell_kind(cell, info)
            if self.kind[name] == PHYSICAL and ("physical" in info["flags"] or "bond pad" in info["flags"]
                                                or info.get("lef_class") == "PAD SPACER"):
                self.assign(name, PHYSICAL, "physical-only cell")
                continue
            if self.kind[name] == "pads":
                self.assign(name, "pads", "I/O pad cell")
                continue
            if name not in instances:
                raise Refusal(f"{name}: in no rule, and not in the final netlist")
            unit = self.name_rule(name)
            if unit is not None:
                self.assign(name, unit, "hierarchical name")

        self.mark_clock_network()
        self.fixed = set(self.unit)
        for name in sorted(instances):
            if name not in self.unit and self.kind[name] == "flops":
                self.place_generated(name, transparent=True)
        for name in sorted(self.clock_cells):
            if name not in self.unit:
                self.place_clock(name)
        self.fixed = set(self.unit)
        for name in sorted(instances):
            if name not in self.unit and self.kind[name] != PHYSICAL and not self.dummy_load(name):
                self.place_generated(name, transparent=False)
        for name in sorted(instances):
            if name not in self.unit:
                self.place_by_net(name)

    def assign(self, name, unit, rule):
        self.unit[name] = unit
        self.rule[name] = rule

    # Clock paths, traced back from every clock pin through the cells that
    # pass a clock
    def mark_clock_network(self):
        work = []
        for name in sorted(self.netlist.instances):
            cell = self.netlist.instances[name][0]
            for pin, net in self.pins_of(name, "input"):
                if self.cells[cell]["pins"][pin].get("clock"):
                    work.append(net)
        while work:
            net = work.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for driver, _ in self.drivers.get(net, []):
                if driver is None:
                    continue
                cell = self.netlist.instances[driver][0]
                through = passes_clock(cell, self.cells[cell])
                if not through:
                    continue
                self.clock_cells.add(driver)
                for pin, source in self.pins_of(driver, "input"):
                    if pin in through:
                        work.append(source)
        for name in self.clock_cells:
            if self.kind[name] == "other logic":
                self.kind[name] = "clock tree buffers"
        for name in sorted(self.netlist.instances):
            if self.dummy_load(name):
                self.kind[name] = "clock tree buffers"

    def dummy_load(self, name):
        cell = self.netlist.instances[name][0]
        if name in self.clock_cells or not passes_clock(cell, self.cells[cell]):
            return False
        if any(self.loads.get(net) for _, net in self.pins_of(name, "output")):
            return False
        return any(net in self.clock_nets for _, net in self.pins_of(name, "input"))

    def place_clock(self, name):
        units = set()
        work = [name]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in self.pins_of(current, "output"):
                for load, pin in self.loads.get(net, []):
                    if load is None:
                        continue
                    cell = self.netlist.instances[load][0]
                    if load in self.clock_cells and pin in passes_clock(cell, self.cells[cell]):
                        if load in self.unit and self.kind[load] == "clock gates":
                            units.add(self.unit[load])
                        else:
                            work.append(load)
                    elif self.cells[cell]["pins"][pin].get("clock") and load in self.unit:
                        units.add(self.unit[load])
        if len(units) == 1:
            self.assign(name, units.pop(), "clock pins of one unit")
        elif units:
            self.assign(name, CLOCK_TREE, "clock pins of several units")

    def reach(self, name, transparent, memo, stack):
        # Units reached by each class of pin through logic, and whether a
        # port or pad is reached
        if name in memo:
            return memo[name]
        if name in stack:
            return ({kind: set() for kind in CLASSES}, False)
        stack.add(name)
        found = {kind: set() for kind in CLASSES}
        port = False
        for _, net in self.pins_of(name, "output"):
            for load, pin in self.loads.get(net, []):
                if load is None or self.kind[load] == "pads":
                    port = True
                    continue
                if self.kind[load] == PHYSICAL:
                    continue
                kind = "scan" if pin in SCAN_PINS else "reset" if pin in RESET_PINS else "data"
                if load in self.fixed:
                    found[kind].add(self.unit[load])
                    continue
                if load in self.clock_cells or (self.is_sequential(load) and not transparent):
                    continue
                below, below_port = self.reach(load, transparent, memo, stack)
                for each in below:
                    found[each] |= below[each]
                port = port or below_port
        stack.discard(name)
        memo[name] = (found, port)
        return memo[name]

    def sources(self, name, memo, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            return set()
        stack.add(name)
        found = set()
        for _, net in self.pins_of(name, "input"):
            for driver, _ in self.drivers.get(net, []):
                if driver is None or self.kind[driver] == "pads":
                    continue
                if driver in self.unit and (self.is_sequential(driver) or self.is_macro(driver)
                                            or driver in self.clock_cells):
                    found.add(self.unit[driver])
                elif not self.is_sequential(driver) and driver not in self.clock_cells:
                    found |= self.sources(driver, memo, stack)
        stack.discard(name)
        memo[name] = found
        return found

    def place_generated(self, name, transparent):
        memo = self.reach_memo.setdefault(transparent, {})
        found, port = self.reach(name, transparent, memo, set())
        if not port and not any(found.values()):
            if name.startswith("spare_"):
                self.assign(name, SPARE, "unused spare")
                return
            raise Refusal(f"{name}: reaches no register, macro or port, and no rule places it")
        for kind in CLASSES:
            if len(found[kind]) == 1:
                self.assign(name, next(iter(found[kind])), f"{kind} pins of one unit")
                return
            if found[kind]:
                break
        sources = self.sources(name, self.source_memo, set())
        if len(sources) == 1:
            self.assign(name, next(iter(sources)), "driven from one unit")
        else:
            self.assign(name, SHARED, "several units, no one driving")

    def place_by_net(self, name):
        for _, net in self.pins_of(name, "input"):
            for driver, _ in self.drivers.get(net, []):
                if driver is not None and driver in self.unit and self.kind[driver] != "pads":
                    self.assign(name, self.unit[driver], "net of its driver")
                    return
            # A net from a port or pad goes where its loads go
            units = set()
            for load, _ in self.loads.get(net, []):
                if load is not None and load != name and self.unit.get(load) not in (None, PHYSICAL):
                    units.add(self.unit[load])
            if len(units) == 1:
                self.assign(name, units.pop(), "net of its loads")
                return
        if name.startswith("spare_"):
            self.assign(name, SPARE, "unused spare")
            return
        raise Refusal(f"{name}: sits on no net that a rule places")

    def run(self):
        self.place()
        missing = sorted(set(self.rows) - set(self.unit))
        if missing:
            raise Refusal(f"{missing[0]}: no rule places it")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headings, rows, right=None):
    right = set(range(1, len(headings))) if right is None else right
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule]) + "\n"


def milliwatts(value):
    # Antenna diodes leak a few negative attowatts
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def summed(groups, rows, area):
    result = {}
    for key, names in groups.items():
        values = [math.fsum(rows[name][1][index] for name in names) for index in range(4)]
        result[key] = (len(names), math.fsum(area[name] for name in names), values)
    return result


def largest_first(sums):
    return sorted(sums, key=lambda key: (-sums[key][2][3], key))


def heading(text):
    return f"{text}\n{'=' * len(text)}\n"


# Placement tags with their rows in RULES
ROW_OF = {"physical-only cell": "1", "I/O pad cell": "2", "hierarchical name": "3-6",
          "clock pins of one unit": "8", "clock pins of several units": "8", "data pins of one unit": "9",
          "scan pins of one unit": "10", "reset pins of one unit": "10", "driven from one unit": "11",
          "several units, no one driving": "11", "net of its driver": "12", "net of its loads": "12",
          "unused spare": "13"}
PLACED_BY = list(ROW_OF)

# Sign-off's groups against the kinds
GROUPS = (("clock_power_mw", ("clock tree buffers", "clock gates")),
          ("sequential_power_mw", ("flops",)),
          ("combinational_power_mw", ("other logic", "delay cells", PHYSICAL)),
          ("macro_power_mw", ("SRAMs", "partition")),
          ("pad_power_mw", ("pads",)))


# ----------------------------------------------------------------------------
# Breakdown of one level
# ----------------------------------------------------------------------------

def breakdown(options):
    signoff = options.signoff
    instances = options.instances or signoff / "power" / "instances.tsv"
    rows = read_instances(instances)
    netlist_path = signoff / "layout" / "final.v"
    if not netlist_path.exists():
        raise Refusal(f"{netlist_path}: missing")
    netlist = Netlist(netlist_path)
    if netlist.module not in LEVELS:
        raise Refusal(f"{netlist_path}: no unit rules for module {netlist.module}")

    used = {cell for cell, _ in rows.values()} | {cell for cell, _ in netlist.instances.values()}
    cells = load_cells(used, signoff)
    design = Design(netlist, rows, cells, LEVELS[netlist.module])
    design.run()
    area = {}
    for name, (cell, _) in rows.items():
        info = cells.get(cell, {"area": 0.0, "flags": set()})
        area[name] = 0.0 if "bond pad" in info["flags"] else info["area"]

    # Report, and the partition's own run at the top
    report_path = signoff / "report.json"
    report = figures = None
    if report_path.exists():
        report, figures = figures_of(report_path)
    partition = None
    blocks = sorted(name for name, kind in design.kind.items() if kind == "partition")
    if blocks:
        partition_dir = options.partition or signoff.parent / "ecr_corr"
        partition_report = partition_dir / "report.json"
        if not partition_report.exists():
            raise Refusal(f"{partition_report}: missing, and the top counts the partition's power")
        _, partition_figures = figures_of(partition_report)
        keys = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")
        if any(key not in partition_figures for key in keys):
            raise Refusal(f"{partition_report}: no {', '.join(keys)}")
        partition = [partition_figures[key] / 1e3 for key in keys]
        rows = dict(rows)
        for name in blocks:
            cell, own = rows[name]
            rows[name] = (cell, [own[index] + partition[index] for index in range(4)])

    by_unit, by_kind, by_rule, delay_units = {}, {}, {}, {}
    for name in rows:
        by_unit.setdefault(design.unit[name], []).append(name)
        by_kind.setdefault(design.kind[name], []).append(name)
        by_rule.setdefault(design.rule[name], []).append(name)
        if design.kind[name] == "delay cells":
            delay_units.setdefault(design.unit[name], []).append(name)
    units = summed(by_unit, rows, area)
    kinds = summed(by_kind, rows, area)
    rules = summed(by_rule, rows, area)
    delays = summed(delay_units, rows, area)
    total = [math.fsum(rows[name][1][index] for name in rows) for index in range(4)]

    def share(value):
        text = f"{100 * value / total[3]:.1f}" if total[3] else "-"
        return "0.0" if text == "-0.0" else text

    def power_row(label, entry, scale=1.0):
        count, cell_area, values = entry
        return [label, count, f"{cell_area:,.0f}"] + [milliwatts(value * scale) for value in values] + \
            [share(values[3])]

    columns = ["Instances", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
               "Total (mW)", "Share (%)"]
    total_row = power_row("total", (len(rows), math.fsum(area.values()), total))
    level = signoff.resolve().name
    if options.label:
        level += f", {options.label},"
    title = f"Power of {level} by unit and cell kind"
    text = [f".. Generated by flow/power_breakdown.py from {shown(signoff)}; do not edit.\n",
            "=" * len(title), title, "=" * len(title), ""]

    where = "the typical corner"
    if report is not None:
        for item in report.get("checks", {}).get("power", {}).get("items", []):
            if item.get("name") == "total":
                where = item.get("text", where).split(" on ", 1)[-1]
    text += [f"Sign-off's power of each leaf instance of {netlist.module} on {where} is summed by unit and "
             f"by cell kind, from {instances.name} and the final netlist.", ""]
    if partition is not None:
        text += [f"The partition's power, {milliwatts(partition[3])} mW from its own run "
                 f"({shown(partition_dir)}), is counted on "
                 f"{', '.join(blocks)}, which the top's file lists with no power of its own.", ""]

    # Rules
    text += [heading("1 Rules"), "Each instance is placed in a unit by the first of the following rules "
             "that applies. A cell reaches what its output drives through logic, up to registers, "
             "macros, clock gates, clock tree cells and pads. Scan pins are SCD, SCE and the "
             "partition's scan_en, scan_in and test_mode, reset pins are RESET_B and rst_n, and every "
             "other input is a data pin. An instance that no rule places is refused.", ""]
    text += [table(["Row", "Instances", "Unit"], [[index, rule, unit] for index, (rule, unit) in
                                                   enumerate(RULES, start=1)], right={0})]

    # Kinds
    latches = sum(1 for name in by_kind.get("flops", []) if "latch" in cells[rows[name][0]]["flags"])
    text += [heading("2 By cell kind"), "The power of each cell kind is given in the following table.", ""]
    text += [table(["Kind"] + columns, [power_row(kind, kinds[kind]) for kind in KINDS if kind in kinds]
                   + [total_row])]
    clock_kind = kinds.get("clock tree buffers", (0, 0.0, [0.0] * 4))[2][3]
    shared_clock = math.fsum(rows[name][1][3] for name in by_kind.get("clock tree buffers", [])
                             if design.unit[name] == CLOCK_TREE)
    notes = ["Clock tree buffers are the buffers, inverters and muxes on a clock path and the dummy loads "
             "hung on a clock net."]
    if latches:
        notes.append(f"Flops include {latches} latches.")
    notes.append(f"The clock tree buffers draw {milliwatts(clock_kind)} mW ({share(clock_kind)}%), of "
                 f"which {milliwatts(clock_kind - shared_clock)} mW is counted with the units whose "
                 f"clock pins they alone reach and {milliwatts(shared_clock)} mW ({share(shared_clock)}%) "
                 f"in the shared clock tree.")
    text += [" ".join(notes), ""]

    # Units
    text += [heading("3 By unit"), "The power of each unit, largest first, is given in the following "
             "table.", ""]
    text += [table(["Unit"] + columns, [power_row(unit, units[unit]) for unit in largest_first(units)]
                   + [total_row])]

    # Delay cells
    count, delay_area, delay_power = kinds.get("delay cells", (0, 0.0, [0.0] * 4))
    text += [heading("4 Delay cells")]
    if not delays:
        text += ["The level has no delay cell (sg13g2_dlygate*).", ""]
    else:
        text += [f"The {count} delay cells (sg13g2_dlygate*) cover {delay_area:,.1f} um2 and draw "
                 f"{milliwatts(delay_power[3])} mW ({share(delay_power[3])}%). They are placed in the units "
                 f"of the following table.", ""]
        microwatts = [column.replace("mW", "uW") for column in columns]
        text += [table(["Unit"] + microwatts, [power_row(unit, delays[unit], 1e3)
                                               for unit in largest_first(delays)])]

    # Placement
    text += [heading("5 Placement"), "The following table gives what each rule placed, so that the "
             "looser rules can be weighed.", ""]
    order = sorted(rules, key=lambda key: (PLACED_BY.index(key), key))
    text += [table(["Row", "Placed by"] + columns,
                   [[ROW_OF[rule]] + power_row(rule, rules[rule]) for rule in order], right={0} | set(
                       range(2, 9)))]

    # Check
    problem = None
    text += [heading("6 Check against sign-off")]
    if figures is None:
        text += ["No report.json was found beside the instances, so the total is not checked.", ""]
    else:
        added = partition[3] * len(blocks) if partition else 0.0
        counted = total[3] - added
        expected = figures["power_mw"] / 1e3 - added
        difference = counted - expected
        check = [["instances file", milliwatts(counted)],
                 ["power_mw of report.json", milliwatts(figures["power_mw"] / 1e3)]]
        if partition:
            check += [["partition's own run" + (f" x {len(blocks)}" if len(blocks) > 1 else ""),
                       milliwatts(added)],
                      ["power_mw less the partition", milliwatts(expected)]]
        check.append(["instances file less report", f"{difference * 1e3:+.1e}"])
        text += ["The sum of the instances file is set against the report's total in the following table.",
                 ""]
        text += [table(["", "Power (mW)"], check)]
        groups = []
        for key, members in GROUPS:
            if key in figures:
                value = math.fsum(kinds[kind][2][3] for kind in members if kind in kinds)
                groups.append([key, ", ".join(members), f"{figures[key]:.3f}", milliwatts(value)])
        if groups:
            text += ["Sign-off's own groups are set against the kinds in the following table.", ""]
            text += [table(["Sign-off group", "Kinds", "Sign-off (mW)", "Kinds (mW)"], groups,
                           right={2, 3})]
        if abs(difference) > 1e-9 + 1e-6 * abs(expected):
            problem = (f"the instances sum to {counted * 1e3:.6f} mW, not the report's "
                       f"{expected * 1e3:.6f} mW")
    return "\n".join(text).rstrip("\n") + "\n", problem


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power by unit and cell kind")
    parser.add_argument("signoff", type=Path, help="sign-off folder of one level")
    parser.add_argument("--instances", type=Path, help="instances file, if not the folder's own")
    parser.add_argument("--partition", type=Path,
                        help="the partition's sign-off folder, for a top (default: ecr_corr beside it)")
    parser.add_argument("--output", type=Path, help="file to write the tables to as well")
    parser.add_argument("--label", help="words for the title after the level, such as a release")
    options = parser.parse_args()

    # Netlists are walked by recursion, as deep as their logic
    sys.setrecursionlimit(50000)
    try:
        text, problem = breakdown(options)
    except Refusal as reason:
        print(f"power_breakdown: {reason}", file=sys.stderr)
        sys.exit(1)
    print(text, end="")
    if problem:
        print(f"power_breakdown: {problem}", file=sys.stderr)
        sys.exit(1)
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(text)


if __name__ == "__main__":
    main()

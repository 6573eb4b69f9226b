# ============================================================================
# views_model.py : top timing model in a fixed arc order
# ============================================================================

"""Copies the Liberty model that write_timing_model wrote, with the timing
groups of every pin sorted by related pin and timing type. The writer keeps
a pin's arcs in the order of its clock edge objects in memory, which differs
from one session to the next. Every other line is copied unchanged."""

import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
BLANK = re.compile(r"^\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")

CLOCKED_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, name, header, number):
        self.kind, self.name, self.header, self.number = kind, name, header, number
        self.children = []
        self.closing = None

    def attribute(self, name):
        values = [child[1] for child in self.children if isinstance(child, tuple) and child[0] == name]
        return values[0] if len(values) == 1 else None

    def groups(self, kind):
        return [child for child in self.children if isinstance(child, Group) and child.kind == kind]

    def lines(self):
        yield self.header
        for child in self.children:
            if isinstance(child, Group):
                yield from child.lines()
            else:
                yield child[2]
        yield self.closing


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def parse(path):
    root = Group("file", "", None, 0)
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if found := GROUP.match(line):
            group = Group(found.group(1), found.group(2).strip().strip('"'), line, number)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: closing brace outside any group")
            stack.pop().closing = line
        elif found := COMPLEX.match(line):
            stack[-1].children.append((found.group(1), found.group(2), line))
        elif found := SIMPLE.match(line):
            stack[-1].children.append((found.group(1), found.group(2).strip('"'), line))
        elif BLANK.match(line) or COMMENT.match(line):
            stack[-1].children.append(("", "", line))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: group {stack[-1].kind}({stack[-1].name}) of line {stack[-1].number} not closed")
    return root


def all_pins(cell):
    pins = list(cell.groups("pin"))
    for bus in cell.groups("bus"):
        pins += bus.groups("pin")
    return pins


# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

def arc_key(pin, timing):
    timing_type = timing.attribute("timing_type")
    if timing_type is None:
        raise Unreadable(f"line {timing.number}: timing group of pin {pin.name} without a single timing_type")
    return (timing.attribute("related_pin") or "", timing_type)


def table_values(group):
    text = group.attribute("values")
    if text is None:
        raise Unreadable(f"line {group.number}: {group.kind} without a single values line")
    try:
        return [float(value) for value in re.split(r"[\s,\"]+", text) if value]
    except ValueError:
        raise Unreadable(f"line {group.number}: unparsed values {text}") from None


# A clock-to-output arc must start at a clock input and must not be negative.
# write_timing_model broke both rules for a clock generated on an output port.
def check_clocked_output(pin, timing, related, pins):
    problems = []
    source = pins.get(related)
    if source is None or source.attribute("direction") != "input" or source.attribute("clock") != "true":
        problems.append(f"pin {pin.name}: {timing.attribute('timing_type')} arc from {related}, "
                        "which is no clock input of the model")
    for kind in DELAY_TABLES:
        tables = timing.groups(kind)
        if len(tables) != 1:
            problems.append(f"pin {pin.name}: arc from {related} has {len(tables)} {kind} tables")
            continue
        if kind.startswith("cell_") and min(table_values(tables[0])) < 0:
            problems.append(f"pin {pin.name}: {timing.attribute('timing_type')} arc from {related} "
                            f"has a negative {kind} ({min(table_values(tables[0])):.5f} ns)")
    return problems


def sort_arcs(pin, pins):
    problems = []
    timings = pin.groups("timing")
    keys = {}
    for timing in timings:
        key = arc_key(pin, timing)
        if key in keys:
            problems.append(f"pin {pin.name}: two {key[1]} arcs from {key[0] or 'no pin'} "
                            f"(lines {keys[key].number} and {timing.number})")
        keys[key] = timing
        if key[1] in CLOCKED_OUTPUT:
            problems += check_clocked_output(pin, timing, key[0], pins)
    ordered = iter(sorted(timings, key=lambda timing: arc_key(pin, timing)))
    pin.children = [next(ordered) if isinstance(child, Group) and child.kind == "timing" else child
                    for child in pin.children]
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_model.py WRITTEN.lib MODEL.lib")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        root = parse(source)
        libraries = root.groups("library")
        if len(libraries) != 1 or len(libraries[0].groups("cell")) != 1:
            raise Unreadable(f"{source}: expected one library with one cell")
        cell = libraries[0].groups("cell")[0]
        pins = {pin.name: pin for pin in all_pins(cell)}
        if not pins:
            raise Unreadable(f"{source}: cell {cell.name} has no pins")
        problems = []
        for pin in pins.values():
            problems += sort_arcs(pin, pins)
    except (Unreadable, OSError) as error:
        sys.exit(f"views_model: {error}")
    if problems:
        for text in problems:
            print(f"views_model: {text}", file=sys.stderr)
        sys.exit(f"views_model: {source}: {len(problems)} faults in the written model")

    lines = [line for child in root.children
             for line in (child.lines() if isinstance(child, Group) else [child[2]])]
    target.write_text("\n".join(lines) + "\n")
    arcs = sum(len(pin.groups("timing")) for pin in pins.values())
    print(f"views_model: {target.name}: {len(pins)} pins, {arcs} arcs in sorted order")


if __name__ == "__main__":
    main()

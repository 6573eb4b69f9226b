# ============================================================================
# liberty_slew_tables.py : derated input constraint tables for a timing view
# ============================================================================

import re
import sys
from pathlib import Path

TEMPLATE = "input_slew_template"
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
SCALAR_GROUP = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUE = re.compile(r'^(\s*)values\("(-?\d+(?:\.\d+)?)"\);$')
ROLES = {"setup_rising": "setup", "hold_rising": "hold"}

# The underated constraints that timing gives must reproduce the view's own
# to this tolerance, in ns, before the derated ones replace them
AGREEMENT = 0.002


def fail(message):
    sys.exit(f"liberty_slew_tables: {message}")


def read_manifest(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: expected a slew, a view and two constraint files, read {line!r}")
        entries.append((float(fields[0]), Path(fields[1]), Path(fields[2]), Path(fields[3])))
    if len(entries) < 2:
        fail(f"{path}: {len(entries)} views, at least two are needed for a table")
    slews = [entry[0] for entry in entries]
    if slews != sorted(set(slews)):
        fail(f"{path}: slews {slews} are not strictly rising")
    return entries


def read_constraints(path):
    constraints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold") or fields[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: unparsed line {line!r}")
        key = (fields[0], fields[1], fields[2])
        if key in constraints:
            fail(f"{path}:{number}: {key} given twice")
        constraints[key] = float(fields[3])
    return constraints


# Every view must be the same text except the value of a scalar constraint
def merge(entries):
    texts = [entry[1].read_text().splitlines() for entry in entries]
    underated = [read_constraints(entry[2]) for entry in entries]
    derated = [read_constraints(entry[3]) for entry in entries]
    if any(set(table) != set(underated[0]) for table in underated + derated):
        fail("the constraint files do not all name the same pins and edges")
    first = texts[0]
    for entry, text in zip(entries[1:], texts[1:]):
        if len(text) != len(first):
            fail(f"{entry[1]} has {len(text)} lines, {entries[0][1]} has {len(first)}")

    index = ", ".join(f"{entry[0]:.5f}" for entry in entries)
    merged = []
    used = set()
    largest_change = 0.0
    pin = role = edge = None
    for number, line in enumerate(first):
        column = [text[number] for text in texts]
        if edge is not None:
            values = [VALUE.match(other) for other in column]
            if not all(values):
                fail(f"line {number + 1}: no single value in a scalar constraint: {line.strip()}")
            key = (pin, role, edge)
            if key not in underated[0]:
                fail(f"line {number + 1}: the view has a {role} {edge} constraint on {pin} that timing does not find")
            for slew_index, value in enumerate(values):
                view_value = float(value.group(2))
                timed = underated[slew_index][key]
                if abs(view_value - timed) > AGREEMENT:
                    fail(f"{pin} {role} {edge} at {entries[slew_index][0]} ns: the view gives {view_value:.5f}, "
                         f"timing without derates {timed:.5f}")
                largest_change = max(largest_change, abs(derated[slew_index][key] - view_value))
            numbers = ", ".join(f"{table[key]:.5f}" for table in derated)
            merged.append(f'{values[0].group(1)}values("{numbers}");')
            used.add(key)
            edge = None
            continue
        if any(other != line for other in column):
            fail(f"line {number + 1}: views differ outside a constraint: {line.strip()!r}")
        if found := PIN.match(line):
            pin, role = found.group(1), None
        elif found := TIMING_TYPE.match(line):
            role = ROLES.get(found.group(1))
        elif found := SCALAR_GROUP.match(line):
            if pin is None or role is None:
                fail(f"line {number + 1}: a scalar constraint outside a setup or hold arc of a pin")
            edge = found.group(2)
            merged.append(f"{found.group(1)}{edge}_constraint({TEMPLATE}) {{")
            merged.append(f'{found.group(1)}  index_1("{index}");')
            continue
        merged.append(line)

    if not used:
        fail("no scalar constraint found in the views")
    missing = sorted(set(underated[0]) - used)
    if missing:
        fail(f"timing finds constraints that the view leaves out: {missing}")
    return merged, index, len(used), largest_change


def add_template(lines, index):
    for number, line in enumerate(lines):
        if line.strip().startswith("lu_table_template("):
            template = [f"  lu_table_template({TEMPLATE}) {{",
                        "    variable_1 : constrained_pin_transition;",
                        f'    index_1("{index}");',
                        "  }"]
            return lines[:number] + template + lines[number:]
    fail("no lu_table_template in the views")


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_slew_tables.py MANIFEST OUT_LIB")
    entries = read_manifest(sys.argv[1])
    merged, index, tables, largest_change = merge(entries)
    merged = add_template(merged, index)
    header = (f"/* Written by flow/liberty_slew_tables.py from {len(entries)} views of write_timing_model, "
              f"one for each input slew, with derated input constraints; do not edit. */")
    Path(sys.argv[2]).write_text("\n".join([header] + merged) + "\n")
    print(f"liberty_slew_tables: {tables} constraint tables over {len(entries)} input slews in {sys.argv[2]}, "
          f"derates move a constraint by up to {largest_change:.3f} ns")


if __name__ == "__main__":
    main()

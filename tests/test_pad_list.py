#!/usr/bin/env python3
# ============================================================================
# test_pad_list.py : pad list against the floorplan script and top ports
# ============================================================================

import csv
import os
import re
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

PAD_LIST   = os.path.join(ROOT, "doc", "pad_list.csv")
FLOORPLAN  = os.path.join(ROOT, "flow", "floorplan_frontage_ecr.tcl")
TOP_RTL    = os.path.join(ROOT, "rtl", "frontage_ecr.sv")
SWAPPED    = os.path.join(HERE, "cases", "pad_list_swapped.csv")
NOTES      = os.path.join(ROOT, "doc", "integration.rst")

PINS_PER_SIDE = 16
PAD_COUNT     = 53
SIDES         = ["West", "South", "East", "North"]
DOWN_BONDED   = {"VSS", "IOVSS"}
SIGNAL_CELLS  = {"sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"}
SUPPLY_CELLS  = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                 "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}


# ----------------------------------------------------------------------------
# Floorplan script
# ----------------------------------------------------------------------------

def tcl_words(text):
    """Splits one Tcl command into words, keeping [...] and {...} whole."""
    words, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def tcl_value(word):
    """List that a word of a pad group gives. Supply pads stand as their
    supply net, since the script finds them by query."""
    if word.startswith("{"):
        return tcl_words(word[1:-1])
    if not word.startswith("["):
        return [word]
    command, *arguments = tcl_words(word[1:-1])
    if command == "bits":
        name, high, low = arguments
        return ["%s[%d]" % (name, bit) for bit in range(int(high), int(low) - 1, -1)]
    if command == "supply":
        return [arguments[1]]
    values = [value for argument in arguments for value in tcl_value(argument)]
    if command in ("concat", "list"):
        return values
    if command == "lreverse":
        return values[::-1]
    raise ValueError("floorplan: no rule for [%s ...]" % command)


def floorplan_groups(path=FLOORPLAN):
    """Pad groups of each side, each in the order of its row (west to east
    on north and south, south to north on west and east)."""
    with open(path) as channel:
        text = re.sub(r"\\\n", " ", channel.read())
    groups = {side: [] for side in SIDES}
    for line in text.splitlines():
        if not line.startswith("place_pad_group "):
            continue
        words = tcl_words(line)
        groups[words[1].capitalize()].append(tcl_value(words[2]))
    if not all(groups.values()):
        raise ValueError("floorplan: a side has no place_pad_group call")
    return groups


# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

def top_ports(path=TOP_RTL):
    with open(path) as channel:
        text = channel.read()
    header = re.search(r"module\s+frontage_ecr\s*\((.*?)\);", text, re.S).group(1)
    ports = []
    pattern = r"^\s*(?:input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for high, low, name in re.findall(pattern, header, re.M):
        if high:
            ports += ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    return ports


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_pad_list(path):
    with open(path) as channel:
        lines = [line for line in channel if not line.startswith("#")]
    return list(csv.DictReader(lines))


def check(rows, groups, ports):
    failures = []
    pads = [row for row in rows if row["pad"]]
    if len(pads) != PAD_COUNT:
        failures.append("%d pads, not %d" % (len(pads), PAD_COUNT))

    # Cells and ports
    for row in pads:
        supply = SUPPLY_CELLS.get(row["signal"])
        if supply is None and row["cell"] not in SIGNAL_CELLS:
            failures.append("%s has cell %s" % (row["pad"], row["cell"]))
        elif supply is not None and row["cell"] != supply:
            failures.append("%s on %s has cell %s" % (row["pad"], row["signal"], row["cell"]))
    signals = [row["signal"] for row in pads if row["signal"] not in SUPPLY_CELLS]
    for port in ports:
        count = signals.count(port)
        if count != 1:
            failures.append("port %s is on %d pads" % (port, count))
    for signal in sorted(set(signals) - set(ports)):
        failures.append("pad signal %s is no port of frontage_ecr" % signal)

    # Order along each side, as the floorplan's groups give it
    for side in SIDES:
        on_side = [row for row in pads if row["side"] == side]
        axis = "pad_x_um" if side in ("North", "South") else "pad_y_um"
        placed = [row["signal"] for row in sorted(on_side, key=lambda row: float(row[axis]))]
        wanted = sorted(groups[side], key=lambda group: placed.index(group[0])
                        if group[0] in placed else len(placed))
        wanted = [signal for group in wanted for signal in group]
        if placed == wanted:
            continue
        if sorted(placed) != sorted(wanted):
            failures.append("%s side holds %s, the floorplan places %s"
                            % (side, " ".join(placed), " ".join(wanted)))
            continue
        index = next(index for index, (have, want) in enumerate(zip(placed, wanted)) if have != want)
        failures.append("%s side: %s stands where the floorplan places %s"
                        % (side, placed[index], wanted[index]))

    # Package pins
    numbered = [row for row in rows if row["pin"] != "EP"]
    if sorted(int(row["pin"]) for row in numbered) != list(range(1, 4 * PINS_PER_SIDE + 1)):
        failures.append("pins are not numbered 1 to %d once each" % (4 * PINS_PER_SIDE))
    for number, side in enumerate(SIDES):
        span = range(number * PINS_PER_SIDE + 1, (number + 1) * PINS_PER_SIDE + 1)
        bonded = [row for row in numbered if row["pad"] and row["side"] == side]
        if len(bonded) > PINS_PER_SIDE:
            failures.append("%s side bonds %d pads to %d pins" % (side, len(bonded), PINS_PER_SIDE))
        for row in numbered:
            if row["side"] == side and int(row["pin"]) not in span:
                failures.append("pin %s is not on the %s side" % (row["pin"], side))
        # Counter-clockwise: pin numbers run down the west side, east along
        # the south side, up the east side and west along the north side
        along = {"West": ("pad_y_um", -1), "South": ("pad_x_um", 1),
                 "East": ("pad_y_um", 1), "North": ("pad_x_um", -1)}[side]
        ordered = sorted(bonded, key=lambda row: along[1] * float(row[along[0]]))
        if [int(row["pin"]) for row in ordered] != sorted(int(row["pin"]) for row in bonded):
            failures.append("%s side: pins do not follow the pads counter-clockwise" % side)
    for row in numbered:
        if not row["pad"] and row["signal"] != "not connected":
            failures.append("pin %s has no pad but reads %s" % (row["pin"], row["signal"]))
        if row["signal"] in DOWN_BONDED:
            failures.append("pin %s is bonded to %s, which goes to the paddle" % (row["pin"], row["signal"]))
    for row in rows:
        if row["pin"] == "EP" and row["signal"] not in DOWN_BONDED:
            failures.append("%s on %s is down-bonded" % (row["pad"], row["signal"]))
    down_bonded = [row for row in pads if row["signal"] in DOWN_BONDED]
    if any(row["pin"] != "EP" for row in down_bonded) or len(down_bonded) != 2 * len(SIDES):
        failures.append("%d VSS and IOVSS pads, not one of each on every side, all on EP"
                        % len(down_bonded))
    return failures


def bond_map_table(text):
    """Rows of the bond map table in section 2 of the integration notes."""
    section = text[text.index("2 Package and bond map"):text.index("3 Board loads")]
    pattern = r"^(\d+|EP)\s+(not connected|\S+)\s+(\w+)(?:\s+(\S+))?\s*$"
    return [tuple(value or "" for value in match)
            for match in re.findall(pattern, section, re.M)]


def table_failures(table, rows):
    listed = [(row["pin"], row["signal"], row["side"], row["cell"]) for row in rows]
    failures = ["integration notes list pin %s as %s, the pad list as %s"
                % (have[0], " ".join(have[1:]), " ".join(want[1:]))
                for have, want in zip(table, listed) if have != want]
    if len(table) != len(listed):
        failures.append("integration notes list %d pins, the pad list %d" % (len(table), len(listed)))
    return failures


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class PadList(unittest.TestCase):

    def setUp(self):
        self.groups = floorplan_groups()
        self.ports = top_ports()

    def test_committed_list_matches_floorplan(self):
        with open(PAD_LIST) as channel:
            self.assertTrue(channel.readline().startswith("# written by flow/pad_list.py from "))
        self.assertEqual(len(self.ports), 37)
        self.assertEqual(check(read_pad_list(PAD_LIST), self.groups, self.ports), [])

    def test_swapped_pads_fail(self):
        failures = check(read_pad_list(SWAPPED), self.groups, self.ports)
        self.assertEqual(failures, ["West side: adc_data[1] stands where the floorplan places adc_data[0]"])

    def test_missing_port_fails(self):
        rows = [row for row in read_pad_list(PAD_LIST) if row["signal"] != "tx_en"]
        failures = check(rows, self.groups, self.ports)
        self.assertIn("port tx_en is on 0 pads", failures)
        self.assertIn("52 pads, not 53", failures)

    def test_down_bond_on_a_pin_fails(self):
        rows = read_pad_list(PAD_LIST)
        for row in rows:
            if row["pad"] == "u_pad_north_vss":
                row["pin"] = "61"
        rows = [row for row in rows if row["pin"] != "61" or row["pad"]]
        failures = check(rows, self.groups, self.ports)
        self.assertIn("pin 61 is bonded to VSS, which goes to the paddle", failures)


    def test_integration_notes_agree(self):
        with open(NOTES) as channel:
            text = channel.read()
        rows = read_pad_list(PAD_LIST)
        self.assertEqual(table_failures(bond_map_table(text), rows), [])
        swapped = table_failures(bond_map_table(text), read_pad_list(SWAPPED))
        self.assertEqual(swapped, [
            "integration notes list pin 13 as adc_data[1] West sg13g2_IOPadIn, "
            "the pad list as adc_data[0] West sg13g2_IOPadIn",
            "integration notes list pin 14 as adc_data[0] West sg13g2_IOPadIn, "
            "the pad list as adc_data[1] West sg13g2_IOPadIn"])


if __name__ == "__main__":
    unittest.main()

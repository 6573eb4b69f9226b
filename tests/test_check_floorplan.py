#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py : the floorplan check rejects a bad placed top
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))

# The bad case is the placed top of a run with its rows merged into
# rectangles and its cells lumped per strip, then broken in three places by
# make_floorplan_bad.py: u_map1 moved to 20 um east of the partition with
# its pins still facing west, the tx_en pad moved to the east side, and
# chain 2 ending on the first stage of a synchroniser.
EXPECTED = [
    "u_core.u_map1.u_macro faces u_core.u_corr across 20.0 um",
    "u_core.u_map1.u_macro has 10.0 um of rows in front of its pins",
    "u_core.u_map1.u_macro has rows inside its 5 um keep-out",
    "pad of tx_en is on the East side, not South",
    "chain 2 ends on u_core.u_regfile.u_write_sync.sync_stage1, a synchroniser's first stage",
]


class BadFloorplan(unittest.TestCase):

    def test_bad_case_fails_on_each_fault(self):
        result = subprocess.run(
            [sys.executable, os.path.join(HERE, "check_floorplan.py"),
             "--facts", os.path.join(HERE, "cases", "floorplan_bad.json")],
            capture_output=True, text=True)
        failures = [line[len("FAIL: "):] for line in result.stdout.splitlines()
                    if line.startswith("FAIL: ")]
        self.assertEqual(result.returncode, 1)
        self.assertEqual(failures, EXPECTED)


class GrownCells(unittest.TestCase):

    # The same case with 15% more cell area needs a larger core, so the
    # outline rule must name the core in use
    def test_outline_follows_the_placed_areas(self):
        with open(os.path.join(HERE, "cases", "floorplan_bad.json")) as channel:
            facts = json.load(channel)
        for cell in facts["cells"]:
            cell[2] *= 1.15
        with tempfile.TemporaryDirectory() as folder:
            grown = os.path.join(folder, "grown.json")
            with open(grown, "w") as channel:
                json.dump(facts, channel)
            result = subprocess.run(
                [sys.executable, os.path.join(HERE, "check_floorplan.py"), "--facts", grown],
                capture_output=True, text=True)
        failures = [line[len("FAIL: "):] for line in result.stdout.splitlines()
                    if line.startswith("FAIL: ")]
        self.assertEqual(result.returncode, 1)
        self.assertIn("core is 2086.56 x 2086.56 um, not the 2116.80 um that 53% gives", failures)


if __name__ == "__main__":
    unittest.main()

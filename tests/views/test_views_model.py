#!/usr/bin/env python3
# ============================================================================
# test_views_model.py : arc order and faults of the top timing model
# ============================================================================

import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WRITER = ROOT / "flow" / "views_model.py"
FORWARDED = ROOT / "tests" / "cases" / "views_model_forwarded_clock.lib"
ARC_ORDER = ROOT / "tests" / "cases" / "views_model_arc_order.lib"


def run(source, target):
    return subprocess.run([sys.executable, str(WRITER), str(source), str(target)],
                          capture_output=True, text=True, timeout=60)


def reversed_arcs(text):
    """The same model with the timing groups of every pin in reverse order."""
    def reverse(found):
        arcs = re.findall(r"^      timing\(\) \{\n.*?^      \}\n", found.group(2), flags=re.S | re.M)
        if not arcs:
            return found.group(0)
        head = found.group(2)[:found.group(2).index("      timing() {")]
        return found.group(1) + head + "".join(reversed(arcs)) + found.group(3)
    return re.sub(r'^(    pin\("[^"]+"\) \{\n)(.*?)(^    \}\n)', reverse, text, flags=re.S | re.M)


class ViewsModel(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    # The host_clk arcs of release 1.0's fast model
    def test_forwarded_clock_refused(self):
        done = run(FORWARDED, self.out / "model.lib")
        self.assertEqual(done.returncode, 1, done.stderr)
        self.assertIn("rising_edge arc from host_clk, which is no clock input", done.stderr)
        self.assertIn("falling_edge arc from host_clk has a negative cell_rise (-8.40358 ns)", done.stderr)
        self.assertFalse((self.out / "model.lib").exists())

    def test_order_fixed(self):
        text = ARC_ORDER.read_text()
        swapped = reversed_arcs(text)
        self.assertNotEqual(swapped, text)
        (self.out / "swapped.lib").write_text(swapped)
        first = run(ARC_ORDER, self.out / "first.lib")
        second = run(self.out / "swapped.lib", self.out / "second.lib")
        self.assertEqual((first.returncode, second.returncode), (0, 0), first.stderr + second.stderr)
        written = (self.out / "first.lib").read_text()
        self.assertEqual(written, (self.out / "second.lib").read_text())
        rst_n = written[written.index('pin("rst_n")'):]
        self.assertLess(rst_n.index('related_pin : "clk"'), rst_n.index('related_pin : "spi_sck"'))

    def test_unparsed_line(self):
        (self.out / "broken.lib").write_text(ARC_ORDER.read_text().replace(
            "      direction : input;\n", "      direction input\n", 1))
        done = run(self.out / "broken.lib", self.out / "model.lib")
        self.assertEqual(done.returncode, 1, done.stderr)
        self.assertIn("unparsed line: direction input", done.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)

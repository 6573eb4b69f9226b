# ============================================================================
# test_liberty_slew_tables.py : merge of derated input constraint tables
# ============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "slew_tables"
MERGE = ROOT / "flow" / "liberty_slew_tables.py"


def run_merge(folder, underated_second):
    manifest = Path(folder) / "slews.txt"
    manifest.write_text(
        f"0.1 {CASES / 'view_0.lib'} {CASES / 'underated_0.tsv'} {CASES / 'derated_0.tsv'}\n"
        f"0.5 {CASES / 'view_1.lib'} {CASES / underated_second} {CASES / 'derated_1.tsv'}\n")
    out = Path(folder) / "merged.lib"
    done = subprocess.run([sys.executable, str(MERGE), str(manifest), str(out)],
                          capture_output=True, text=True)
    return done, out


class MergeTest(unittest.TestCase):

    def test_derated_table_written(self):
        with tempfile.TemporaryDirectory() as folder:
            done, out = run_merge(folder, "underated_1.tsv")
            self.assertEqual(done.returncode, 0, done.stderr)
            text = out.read_text()
            self.assertIn("variable_1 : constrained_pin_transition;", text)
            self.assertIn('values("0.15000, 0.17500");', text)
            self.assertNotIn("(scalar)", text)

    # A view whose constraint timing does not reproduce must stop the merge
    def test_disagreeing_view_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            done, out = run_merge(folder, "underated_1_off.tsv")
            self.assertNotEqual(done.returncode, 0)
            self.assertIn("the view gives 0.12000, timing without derates 0.13000", done.stderr)
            self.assertFalse(out.exists())


if __name__ == "__main__":
    unittest.main()

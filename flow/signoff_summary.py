# ============================================================================
# signoff_summary.py : check lines and verdict of a sign-off run, as text
# ============================================================================

"""Writes the heading, the check lines, the figures and the verdict of one
sign-off log (the output of signoff run) for runs/. Notes and failures under
each check stay in the log and in the run's report.json."""

import argparse
import re
import sys
from pathlib import Path

from path_excerpt import build_relative

CHECK = re.compile(r"^(PASS|FAIL|ERROR|N/A|OPEN|SKIP)\s+\S")
LOG_FOLDER = re.compile(r"(; logs in )(/\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="the saved output of signoff run")
    parser.add_argument("--commit", required=True, help="the commit that the run judged")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = args.log.read_text().splitlines()
    heading = [line for line in lines if line.startswith("signoff ") and ": " in line][:1]
    heading = [LOG_FOLDER.sub(lambda found: found.group(1) + build_relative(found.group(2)), line)
               for line in heading]
    checks = [line for line in lines if CHECK.match(line)]
    figures = [line for line in lines if line.startswith("figures: ")]
    verdict = [line for line in lines if line.startswith("SIGNOFF ")]
    if not heading or not checks or len(figures) != 1 or len(verdict) != 1:
        sys.exit(f"error: {args.log}: not one complete sign-off run")
    text = [f".. Written by flow/signoff_summary.py from {args.log.name} of commit {args.commit}; do not edit.",
            "", "::", ""]
    text += ["  " + line for line in heading + checks + figures + verdict]
    args.out.write_text("\n".join(text) + "\n")
    print(f"wrote {args.out}: {verdict[0]}")


if __name__ == "__main__":
    main()

# ============================================================================
# path_excerpt.py : worst timing paths of a sign-off run, as text
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

CHECKS = [("setup", "setup.rpt"), ("hold", "hold.rpt")]
CHECKOUT = Path(__file__).resolve().parents[1]
RUN_FOLDERS = ("signoff", "release")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def build_relative(path):
    # build is a link as a rule, so its target's path is stripped too. A
    # folder of another machine's build is placed by where sign-off writes
    # its runs, BUILD/signoff/LEVEL and BUILD/release/LEVEL.
    absolute = Path(os.path.abspath(path))
    build = CHECKOUT / "build"
    for given, base, prefix in ((absolute, build, "build"), (absolute, build.resolve(), "build"),
                                (absolute.resolve(), build.resolve(), "build"), (absolute, CHECKOUT, "")):
        if given.is_relative_to(base):
            return Path(prefix, given.relative_to(base)).as_posix()

    parts = absolute.parts
    for index in range(len(parts) - 2, 0, -1):
        if parts[index] in RUN_FOLDERS:
            return Path("build", *parts[index:]).as_posix()
    fail(f"{path}: neither below this checkout nor in a sign-off folder of a build")


def paths_of(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{report}: no path")
    paths = []
    for block in blocks:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if end is None or slack is None:
            fail(f"{report}: a path without endpoint or slack after {start}")

        # Cells of the data path with their delays, up to the arrival time
        arrival = block.split("data arrival time", 1)[0]
        steps = []
        for line in arrival.splitlines():
            found = re.match(r"^(?:\s+\S+){2,4}\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if found:
                steps.append((float(found.group(1)), found.group(3), found.group(4)))
        # The launch clock's tree is left out where the startpoint is a cell
        launch = start.split(" ")[0]
        for index, (_, pin, _) in enumerate(steps):
            if pin == launch or pin.startswith(launch + "/"):
                steps = steps[index:]
                break
        paths.append({"start": start, "end": end.group(1), "slack": float(slack.group(1)), "steps": steps})
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="build/signoff/LEVEL")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    timing = args.run / "timing"
    modes = sorted(path.name for path in timing.iterdir()) if timing.is_dir() else []
    if not modes:
        fail(f"{timing}: no timing reports")
    lines = [f".. Written by flow/path_excerpt.py from {build_relative(args.run)}; do not edit.", ""]
    for mode in modes:
        for check, name in CHECKS:
            for corner in sorted(path.name for path in (timing / mode).iterdir()):
                report = timing / mode / corner / name
                if not report.is_file():
                    fail(f"{report} is missing")
                paths = paths_of(report)[:args.count]
                lines.append(f"{mode}, {check}, {corner}")
                lines.append("")
                for path in paths:
                    largest = sorted(path["steps"], reverse=True)[:3]
                    delays = ", ".join(f"{cell} ({master}) {delay:.3f}" for delay, cell, master in largest)
                    lines.append(f"- {path['slack']:+.3f} ns: {path['start']} to {path['end']}")
                    lines.append(f"  largest delays: {delays or 'none listed'}")
                lines.append("")
    args.out.write_text("\n".join(lines))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

# ============================================================================
# signoff_log.py : stamps of sign-off runs, and own-check verdicts
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

FIGURES = Path("runs/signoff.csv")

# Own-check verdicts, by the prefix each check prints
VERDICT = re.compile(r"^(xprop: (PASS$|FAIL|compile failed|the bench gave no verdict)"
                     r"|scan: (PASS|FAIL) \("
                     r"|clock slew: (every tree pin|FAIL|the SDC sets no clock-path limit)"
                     r"|(flat timing|boundary timing|current density|TopMetal2 spacing|floorplan check|eco-equiv|ovr-equiv"
                     r"|base layers|read skew|sram read): "
                     r"|read_hold_gates: (PASS|FAIL)"
                     r"|eco_netlist: \d+ sink pins compared)")
BAD_CASE = re.compile(r"^((xprop|scan): failure expected"
                      r"|(flat timing|boundary timing|clock slew|current density|TopMetal2 spacing|base layers|read skew|sram read): "
                      r"(the bad input|FAIL \(the bad input)"
                      r"|read_hold_gates: PASS, the fault was caught)")
UNIT_TESTS = re.compile(r"^Ran \d+ tests? in ")
UNIT_RESULT = re.compile(r"^(OK|FAILED)( \(.*\))?$")

STAMP_KEYS = ["commit", "changed", "flags", "end_commit", "end_changed", "report", "figures"]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def changed_files():
    # runs/signoff.csv is left out because recorded runs write it; its rows
    # are held by the stamp's figures hash instead
    names = git("diff", "--name-only", "HEAD").splitlines()
    return [name for name in names if name != str(FIGURES)]


def figures_hash(level):
    if not FIGURES.is_file():
        return "none"
    with open(FIGURES, newline="") as handle:
        rows = sorted(",".join(row) for row in csv.reader(handle) if row and row[0] == level)
    return hashlib.sha256("\n".join(rows).encode()).hexdigest()


# ============================================================================
# Stamp of a sign-off run
# ============================================================================

def begin(args):
    changed = changed_files()
    print(f"commit: {git('rev-parse', 'HEAD').strip()}")
    print(f"changed: {' '.join(changed) if changed else 'none'}")
    print(f"flags: {args.flags.strip()}")


def end(args):
    changed = changed_files()
    print(f"end_commit: {git('rev-parse', 'HEAD').strip()}")
    print(f"end_changed: {' '.join(changed) if changed else 'none'}")
    print(f"report: {file_hash(args.report) if args.report.is_file() else 'missing'}")
    print(f"figures: {figures_hash(args.level)}")


def read_stamp(path):
    stamp = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, colon, value = line.partition(": ")
        if not colon and line.endswith(":"):
            key, colon, value = line[:-1], ":", ""
        if not colon or key not in STAMP_KEYS or key in stamp:
            raise ValueError(f"{path}:{number}: not understood: {line}")
        stamp[key] = value.strip()
    missing = [key for key in STAMP_KEYS if key not in stamp]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return stamp


# ============================================================================
# Release readiness
# ============================================================================

def level_problems(level, build, signoff_dir):
    log = build / f"signoff_{level}.log"
    stamp_path = build / f"signoff_{level}.stamp"
    report_path = signoff_dir / level / "report.json"
    if not log.is_file():
        return [f"no sign-off log {log}"], None
    text = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("SIGNOFF PASS") for line in text) or "exit status 0" not in text:
        return [f"{log} holds no SIGNOFF PASS with exit status 0"], None
    if not stamp_path.is_file():
        return [f"no stamp {stamp_path}: the run was not started by make signoff with this flow"], None
    try:
        stamp = read_stamp(stamp_path)
    except ValueError as error:
        return [str(error)], None

    problems = []
    if "--record" not in stamp["flags"].split():
        problems.append(f"the run was not recorded (flags '{stamp['flags']}')")
    if stamp["changed"] != "none":
        problems.append(f"the run started with uncommitted changes: {stamp['changed']}")
    if stamp["end_commit"] != stamp["commit"] or stamp["end_changed"] != "none":
        problems.append(f"the checkout changed during the run (commit {stamp['end_commit'][:7]} at its end, "
                        f"changes: {stamp['end_changed']})")

    # Checkout against the run's commit, runs/signoff.csv aside
    commit = stamp["commit"]
    try:
        git("cat-file", "-e", f"{commit}^{{commit}}")
        differ = [name for name in git("diff", "--name-only", commit).splitlines() if name != str(FIGURES)]
    except RuntimeError:
        differ = None
    if differ is None:
        problems.append(f"the run's commit {commit} is not in this repository")
    elif differ:
        shown = ", ".join(differ[:5]) + (f" and {len(differ) - 5} more" if len(differ) > 5 else "")
        problems.append(f"the run is older than the checkout: commit {commit[:7]} and the checkout "
                        f"differ in {shown}")
    if figures_hash(level) != stamp["figures"]:
        problems.append(f"{FIGURES} holds other figures of {level} than the run recorded")

    # The run's report and every layout input that it read
    if not report_path.is_file():
        problems.append(f"no report {report_path}")
        return problems, stamp
    if file_hash(report_path) != stamp["report"]:
        problems.append(f"{report_path} was written by another run since")
        return problems, stamp
    try:
        report = json.loads(report_path.read_text())
    except ValueError:
        report = {}
    if report.get("name") != level or not report.get("inputs"):
        problems.append(f"{report_path} is not a report of {level} with its inputs")
        return problems, stamp
    for name, digest in sorted(report["inputs"].items()):
        path = Path(name)
        if not path.is_file():
            problems.append(f"{name}, read by the run, is missing")
        elif file_hash(path) != digest:
            problems.append(f"{name} changed since the run read it")
    return problems, stamp


def ready(args):
    try:
        uncommitted = git("diff", "--name-only", "HEAD").splitlines()
    except RuntimeError as error:
        print(f"release: cannot read the checkout: {error}")
        return 1
    failed = False
    if uncommitted:
        print(f"release: uncommitted changes to tracked files: {' '.join(uncommitted)}")
        failed = True
    for level in args.levels:
        problems, stamp = level_problems(level, args.build, args.signoff_dir)
        for problem in problems:
            print(f"release: {level}: {problem}")
        if problems:
            failed = True
        elif not args.quiet:
            print(f"release: {level}: recorded sign-off of commit {stamp['commit'][:7]} is current")
    if failed:
        print("release: run make signoff SIGNOFF_FLAGS=--record on a clean checkout, and commit "
              f"{FIGURES} if it changed")
    return 1 if failed else 0


# ============================================================================
# Own-check verdicts
# ============================================================================

def verdicts(args):
    lines = args.log.read_text(errors="replace").splitlines() if args.log.is_file() else []
    found = []
    for number, line in enumerate(lines):
        if BAD_CASE.match(line):
            # xprop, scan and the base layers print the bad run's own
            # verdict just before its expectation
            tool = line.split(":")[0]
            if tool in ("xprop", "scan", "base layers") and found and not found[-1][0] and found[-1][1].startswith(tool + ":"):
                found.pop()
            found.append(("bad case: ", line))
        elif VERDICT.match(line):
            found.append(("", line))
        elif UNIT_RESULT.match(line):
            earlier = [text for text in lines[:number] if text.strip()]
            if earlier and UNIT_TESTS.match(earlier[-1]):
                found.append(("bad case: ", f"{earlier[-1]}, {line}"))
    if not found:
        print(f"no verdict line in {args.log}, so the check fails")
        return 1
    for label, line in found:
        print(f"    {label}{line}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("begin", help="stamp lines at the start of a sign-off run")
    command.add_argument("--flags", default="", help="the run's options, written as --flags=...")
    command = commands.add_parser("end", help="stamp lines at its end")
    command.add_argument("--level", required=True)
    command.add_argument("--report", type=Path, required=True)
    command = commands.add_parser("ready", help="each level's recorded run is current")
    command.add_argument("levels", nargs="+")
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--signoff-dir", type=Path, required=True)
    command.add_argument("--quiet", action="store_true", help="print problems only")
    command = commands.add_parser("verdicts", help="verdict lines of an own check's log")
    command.add_argument("log", type=Path)
    args = parser.parse_args()
    return {"begin": begin, "end": end, "ready": ready, "verdicts": verdicts}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())

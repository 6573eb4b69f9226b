# ============================================================================
# run.py : setup and hold of the flat chip at both corners
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_files import CannotRun, one_file, signoff_libraries  # noqa: E402

HERE = Path(__file__).resolve().parent
INSTANCE = "u_core.u_corr"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# Cells that have a layout and no timing view
PHYSICAL_ONLY = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$")


# The Liberty files that sign-off's own session of this mode and corner read,
# split into the cells' views and the partition's, so that the flat chip
# times the same cells alike (the platform's standard cell views differ from
# the kit's in pin capacitance).
def split_libraries(top, mode, corner):
    cells, partition = [], []
    for name in signoff_libraries(top, mode, corner):
        partition_view = name.endswith(".lib") and "ecr_corr" in Path(name).name
        (partition if partition_view else cells).append(name)
    if not cells:
        raise CannotRun(f"{top}: no cell views among sign-off's Liberty files of {mode} at {corner}")
    return cells, partition


# The mode's own SDC, then those that a level adds to it
def mode_sdc(args, mode):
    files = [str(args.sdc_dir / f"frontage_ecr_{mode}.sdc")]
    for item in args.extra_sdc:
        extra_mode, _, name = item.partition("=")
        if extra_mode not in MODES or not Path(name).is_file():
            raise CannotRun(f"--extra-sdc {item}: no mode {extra_mode} or no file {name}")
        if extra_mode == mode:
            files.append(name)
    return files


def session(args, corner, mode, top_netlist, partition_netlist, log=None, settings=None):
    log = log or args.out / f"{corner}_{mode}.log"
    env = dict(os.environ, **(settings or {}),
               FLAT_CORNER=corner,
               FLAT_TOP_NETLIST=str(top_netlist),
               FLAT_PARTITION_NETLIST=str(partition_netlist),
               FLAT_INSTANCE=args.instance,
               FLAT_SDC=" ".join(mode_sdc(args, mode)),
               FLAT_SPEF="no" if args.no_spef else "yes",
               FLAT_IDEAL="yes" if args.ideal_clocks else "no")
    if not args.no_spef:
        env["FLAT_TOP_SPEF"] = str(one_file(args.top / "parasitics", f"{corner}*.spef"))
        env["FLAT_PARTITION_SPEF"] = str(one_file(args.partition / "parasitics", f"{corner}*.spef"))
        env["FLAT_LIBS"] = " ".join(split_libraries(args.top, mode, corner)[0])
    with open(log, "w") as stream:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(HERE / "flat_timing.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    return read_log(log, done.returncode, not args.no_spef)


def read_log(log, returncode, with_spef):
    result = {"log": log, "problems": []}
    problems = result["problems"]
    for line in log.read_text().splitlines():
        if found := re.match(r"^worst slack (max|min) (\S+)$", line):
            result["setup" if found.group(1) == "max" else "hold"] = float(found.group(2))
        elif found := re.match(r"^flat: unannotated (\d+)$", line):
            result["unannotated"] = int(found.group(1))
        elif found := re.match(r"^flat: drivers partially_unannotated (\d+)$", line):
            result["partial"] = int(found.group(1))
        elif line.startswith("flat: unparsed"):
            problems.append(line)
        elif line == "flat: done":
            result["done"] = True
        elif found := re.search(r"module (\S+) not found", line):
            if not PHYSICAL_ONLY.match(found.group(1)):
                problems.append(line)
        elif re.match(r"^(Error|Warning)", line) and "black box" not in line:
            problems.append(line)
    if returncode != 0:
        problems.append(f"sta ended with code {returncode}")
    wanted = ["setup", "hold", "done"] + (["unannotated", "partial"] if with_spef else [])
    problems += [f"no {key} figure in the log" for key in wanted if key not in result]
    return result


def first_problems(label, result, most=10):
    found = [f"{label}: {text} ({result['log']})" for text in result["problems"][:most]]
    if len(result["problems"]) > most:
        found.append(f"{label}: {len(result['problems']) - most} more")
    return found


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's sign-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--instance", default=INSTANCE)
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--extra-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read after the mode's own SDC, as sign-off's mode of that level does")
    return parser


# A bad input's run passes only when its failure was seen and nothing kept
# the check from running
def verdict(name, problems, violations, expected=None, seen=False):
    for text in problems:
        print(f"cannot run: {text}")
    for text in violations:
        print(f"violation: {text}")
    if expected:
        if problems or not seen:
            print(f"{name}: FAIL (the bad input was not caught as {expected})")
            sys.exit(1)
        print(f"{name}: the bad input failed as expected")
        sys.exit(0)
    if problems or violations:
        print(f"{name}: FAIL")
        sys.exit(1)


def main():
    parser = arguments()
    parser.add_argument("--partition-netlist", type=Path, help="in place of the partition's final.v")
    parser.add_argument("--no-spef", action="store_true", help="wire load left out; never a pass")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a database with no clock tree; never a pass")
    parser.add_argument("--expect-fail", choices=("setup", "hold"), help="pass only on this slack violation")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Sessions, one a corner and mode
    results, problems = {}, []
    try:
        top_netlist = one_file(args.top / "layout", "final.v")
        partition_netlist = args.partition_netlist or one_file(args.partition / "layout", "final.v")
        for mode in MODES:
            if not (args.sdc_dir / f"frontage_ecr_{mode}.sdc").is_file():
                raise CannotRun(f"no SDC for mode {mode} in {args.sdc_dir}")
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = {(corner, mode): pool.submit(session, args, corner, mode, top_netlist, partition_netlist)
                    for corner in CORNERS for mode in MODES}
            for key, job in jobs.items():
                results[key] = job.result()
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    # Table
    violations = []
    print(f"{'corner':8}{'mode':8}{'setup_wns':>11}{'hold_wns':>11}{'unannotated':>13}")
    for (corner, mode), result in results.items():
        problems += first_problems(f"{corner}/{mode}", result)
        unannotated = result.get("unannotated", 0) + result.get("partial", 0)
        figures = [result.get("setup"), result.get("hold")]
        print(f"{corner:8}{mode:8}" + "".join(f"{value:>11.3f}" if value is not None else f"{'-':>11}"
                                               for value in figures)
              + (f"{unannotated:>13}" if not args.no_spef else f"{'no SPEF':>13}"))
        for name, value in zip(("setup", "hold"), figures):
            if value is not None and value < 0:
                violations.append(f"{corner}/{mode}: {name} WNS {value:.3f} ns")
        if unannotated:
            violations.append(f"{corner}/{mode}: {unannotated} loaded nets without parasitics ({result['log']})")

    # Verdict
    verdict("flat timing", problems, violations, args.expect_fail and "a slack violation",
            any(f"{args.expect_fail} WNS" in text for text in violations))
    estimate = [reason for flag, reason in ((args.no_spef, "no SPEF"), (args.ideal_clocks, "ideal clocks"))
                if flag]
    if estimate:
        print(f"flat timing: no violation, but an estimate ({', '.join(estimate)}), NOT A PASS")
        return
    print("flat timing: PASS")


if __name__ == "__main__":
    main()

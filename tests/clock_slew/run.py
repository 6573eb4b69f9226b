# ============================================================================
# run.py : clock tree slew against the SDC's clock-path limit
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("slow", "fast")
MODES = ("func", "shift")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# set_max_transition VALUE -clock_path [get_clocks {NAMES}] or [all_clocks],
# with -rise or -fall allowed and held to both edges. Returns
# {clock or "*": ns}, the tightest entry winning.
def clock_limits(files):
    limits = {}
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#")[0].strip()
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            found = re.fullmatch(r"set_max_transition((?:\s+-(?:clock_path|rise|fall))*)\s+([\d.eE+-]+)"
                                 r"((?:\s+-(?:clock_path|rise|fall))*)\s+\[(all_clocks|get_clocks\s+(.+))\]",
                                 line)
            if not found:
                raise CannotRun(f"{path}:{number}: clock-path limit not understood: {line}")
            value = float(found.group(2))
            names = ["*"] if found.group(4) == "all_clocks" else found.group(5).strip("{} ").split()
            for name in names:
                limits[name] = min(value, limits.get(name, value))
    return limits


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(args, database, corner, mode, sdc_files):
    table = args.out / f"{corner}_{mode}.tsv"
    log = args.out / f"{corner}_{mode}.log"
    spef = ""
    if args.spef_dir:
        found = sorted(args.spef_dir.glob(f"{corner}*.spef"))
        if len(found) != 1:
            raise CannotRun(f"expected one {args.spef_dir}/{corner}*.spef, found {len(found)}")
        spef = str(found[0])
    env = dict(os.environ, SLEW_CORNER=corner, SLEW_DATABASE=str(database), SLEW_SPEF=spef,
               SLEW_SDC=" ".join(map(str, sdc_files)), SLEW_TABLE=str(table),
               SLEW_VIEWS=" ".join(str(args.out / view.name.replace("CORNER", corner)) for view in args.views))
    table.unlink(missing_ok=True)
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(HERE / "clock_slew.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    problems, figures = [], {}
    for line in log.read_text().splitlines():
        if found := re.match(r"^slew: (\w+) (\d+)$", line):
            figures[found.group(1)] = int(found.group(2))
        elif line == "slew: done":
            figures["done"] = True
        elif re.match(r"^(Error|\[ERROR)", line):
            problems.append(line)
    if done.returncode != 0:
        problems.append(f"openroad ended with code {done.returncode}")
    if not figures.get("done") or not table.is_file():
        problems.append(f"no pin table ({log})")
    elif figures.get("tree_pins", 0) < figures.get("register_clock_pins", 0) or not figures.get("tree_pins"):
        problems.append(f"{figures.get('tree_pins')} tree pins for {figures.get('register_clock_pins')} "
                        f"register clock pins ({log})")
    rows = []
    if not problems:
        for number, line in enumerate(table.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                rows.append((fields[0], fields[1], fields[2].split(","), max(float(fields[3]), float(fields[4]))))
            except (IndexError, ValueError):
                problems.append(f"{table}:{number}: line not understood: {line}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", type=Path, required=True, help="placed, tree-built or routed .odb")
    parser.add_argument("--spef-dir", type=Path, help="CORNER*.spef; without it, placement estimates")
    parser.add_argument("--views", type=Path, nargs="*", default=[], help="extra Liberty, CORNER in the name")
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--extra-sdc", type=Path, nargs="*", default=[], help="read after each mode's SDC")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--expect-fail", action="store_true", help="pass only on a slew over its limit")
    args = parser.parse_args()

    # Limits, from every SDC of the project
    every_sdc = sorted(args.sdc_dir.glob("*.sdc")) + args.extra_sdc
    try:
        if not every_sdc:
            raise CannotRun(f"no SDC in {args.sdc_dir}")
        if not clock_limits(every_sdc):
            print("clock slew: the SDC sets no clock-path limit (set_max_transition -clock_path); read "
                  + ", ".join(map(str, every_sdc)))
            sys.exit(1 if args.expect_fail else 0)
        modes = {}
        for mode in MODES:
            files = [args.sdc_dir / f"{args.level}_{mode}.sdc"] + args.extra_sdc
            if not files[0].is_file():
                raise CannotRun(f"no SDC {files[0]}")
            modes[mode] = (files, clock_limits(files))
    except CannotRun as error:
        print(f"cannot run: {error}\nclock slew: FAIL")
        sys.exit(1)

    # The database is copied first, since its stage may be rewritten meanwhile
    args.out.mkdir(parents=True, exist_ok=True)
    problems, over, table = [], [], []
    try:
        database = args.out / args.database.name
        shutil.copyfile(args.database, database)
        for view in args.views:
            for corner in CORNERS:
                shutil.copyfile(str(view).replace("CORNER", corner), args.out / view.name.replace("CORNER", corner))
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = {(corner, mode): pool.submit(session, args, database, corner, mode, files)
                    for mode, (files, limits) in modes.items() if limits for corner in CORNERS}
            for (corner, mode), job in jobs.items():
                rows, found = job.result()
                problems += [f"{corner}/{mode}: {text}" for text in found]
                limits = modes[mode][1]
                worst = (None, 0.0, None)
                for pin, cell, clocks, slew in rows:
                    bound = min((limits[name] for name in clocks + ["*"] if name in limits), default=None)
                    if bound is None:
                        continue
                    if slew > bound:
                        over.append((slew - bound, corner, mode, pin, cell, slew, bound))
                    if slew > worst[1]:
                        worst = (pin, slew, bound)
                table.append((corner, mode, len(rows), worst))
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    # Report
    for mode, (files, limits) in modes.items():
        if not limits:
            print(f"clock slew: no clock-path limit in mode {mode} ({', '.join(map(str, files))})")
    print(f"{'corner':8}{'mode':8}{'pins':>7}{'worst_ns':>10}{'limit_ns':>10}  pin")
    for corner, mode, count, (pin, slew, bound) in table:
        print(f"{corner:8}{mode:8}{count:>7}{slew:>10.3f}{bound if bound is not None else float('nan'):>10.3f}  {pin}")
    for text in problems:
        print(f"cannot run: {text}")
    over.sort(reverse=True)
    for _, corner, mode, pin, cell, slew, bound in over[:20]:
        print(f"over: {corner}/{mode} {pin} ({cell}) {slew:.3f} ns, limit {bound:.3f}")
    if len(over) > 20:
        print(f"over: {len(over) - 20} more")
    if args.expect_fail:
        if problems or not over:
            print("clock slew: FAIL (the bad input was not caught)")
            sys.exit(1)
        print(f"clock slew: the bad input failed as expected ({len(over)} pins over)")
        return
    if problems or over:
        print("clock slew: FAIL")
        sys.exit(1)
    note = "" if args.spef_dir else ", on placement estimates, NOT A PASS"
    print(f"clock slew: every tree pin within its limit{note}")


if __name__ == "__main__":
    main()

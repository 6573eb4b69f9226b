# ============================================================================
# run.py : SRAM read registers against DOUT, placement and slack
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_files import CannotRun, one_file, session_files, session_script, signoff_libraries  # noqa: E402

HERE = Path(__file__).resolve().parent
MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACROS = 10
BOUND = 100.0
ESTIMATE = 0.85
CORNER = "slow"
DEFAULT_SDC = ["constraints/frontage_ecr_func.sdc"]
TIMEOUT = 1800

# The functional data pin of every register in the kit
DATA_PINS = {"D"}

# Cells that have a layout and no timing view
PHYSICAL_ONLY = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$")
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box for \S+\.$")

NUMBER = r"(-?\d+(?:\.\d+)?)"
SINK_LINES = {
    "macro": re.compile(r"^sram: macro (\S+) (\d+)" + 4 * (" " + NUMBER) + "$"),
    "pin":   re.compile(r"^sram: pin (\S+) (\S+) (\S+) (\S+) (\S+)$"),
    "end":   re.compile(r"^sram: end (\S+) (\S+) (register|logic|port|open) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$"),
    "done":  re.compile(r"^sram: done (\d+)$"),
}
PATH_LINES = {
    "unannotated": re.compile(r"^sram: unannotated (\d+)$"),
    "macro":       re.compile(r"^sram: macro (\S+) (\d+)$"),
    "path":        re.compile(r"^sram: path (\S+) (\S+) (\S+) (\S+) (\S+)" + 6 * (" " + NUMBER) + r" (\d+) (\S+)$"),
    "done":        re.compile(r"^sram: done (\d+)$"),
}
MOVED = re.compile(r"^far register: (\S+)" + 3 * (" " + NUMBER) + "$")


# The SDCs must be those that sign-off read in the same mode
def check_sdc(top, files):
    script = session_script(top, "func", CORNER)
    theirs = [Path(name) for name in session_files(script, "sdc")]
    ours = [Path(name) for name in files]
    missing = [str(name) for name in ours if not name.is_file()]
    if missing:
        raise CannotRun(f"no SDC {' '.join(missing)}")

    # Sign-off may have run from another checkout, so contents are compared
    if [name.read_bytes() for name in ours] != [name.read_bytes() for name in theirs]:
        raise CannotRun(f"the SDCs {' '.join(map(str, ours))} differ from those of {script} "
                        f"({' '.join(map(str, theirs))})")


# Sign-off's own setup slack of each endpoint reached from a DOUT pin,
# compared with this session's figure
def signoff_slacks(top):
    facts = session_script(top, "func", CORNER).parent / "sta.tsv"
    if not facts.is_file():
        return None
    found = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and len(fields) == 7 and "/A_DOUT" in fields[6]:
            found[fields[5].rsplit("/", 1)[0]] = float(fields[4])
    return found


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_tool(command, log, env=None):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except FileNotFoundError as error:
            raise CannotRun(f"{command[0]} not found: {error}")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran out of its {TIMEOUT} s ({log})")
    return done.returncode


def read_log(log, patterns, returncode, tool):
    lines, problems, done = [], [], False
    for line in log.read_text().splitlines():
        kind, found = next(((kind, found) for kind, pattern in patterns.items() if (found := pattern.match(line))),
                           (None, None))
        if kind == "done":
            done = True
        elif kind is not None:
            lines.append((kind, found.groups()))
        elif (black_box := BLACK_BOX.match(line)) and PHYSICAL_ONLY.match(black_box.group(1)):
            continue
        else:
            problems.append(f"unparsed: {line}")
    if returncode != 0:
        problems.append(f"{tool} ended with code {returncode}")
    if not done:
        problems.append(f"the {tool} session did not end")
    return lines, problems


def sinks_session(database, libraries, log):
    env = dict(os.environ, SRAM_DATABASE=str(database), SRAM_LIBS=" ".join(libraries), SRAM_MASTER=MASTER)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "read_sinks.tcl")]
    return read_log(log, SINK_LINES, run_tool(command, log, env), "openroad")


def paths_session(args, libraries, log):
    env = dict(os.environ,
               SRAM_NETLIST=str(one_file(args.signoff / "layout", "final.v")),
               SRAM_SPEF=str(one_file(args.signoff / "parasitics", f"{CORNER}_*.spef")),
               SRAM_LIBS=" ".join(libraries),
               SRAM_SDC=" ".join(args.sdc),
               SRAM_MASTER=MASTER)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "read_paths.tcl")]
    return read_log(log, PATH_LINES, run_tool(command, log, env), "sta")


# ----------------------------------------------------------------------------
# Sinks and distances
# ----------------------------------------------------------------------------

def bit(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else -1


# Kind of one end of a DOUT pin, and whether it breaks the rule
def end_kind(end):
    if end["kind"] == "open":
        return "unconnected", False
    if end["kind"] != "register":
        return f"{end['kind']} {end['master']}/{end['term']}", True
    if end["term"] not in DATA_PINS:
        return f"register pin {end['term']}", True
    if end["inversions"] % 2:
        return "register through an odd inverter chain", True
    if end["through"]:
        return "register through buffers", False
    return "register D directly", False


def judge_sinks(lines, args):
    macros, problems, far = {}, [], []
    for kind, fields in lines:
        if kind == "macro":
            macros[fields[0]] = {"count": int(fields[1]), "pins": {}, "ends": [], "kinds": collections.Counter(),
                                 "unconnected": [], "unused": []}
        elif kind == "pin":
            macro, pin, x, y, net = fields
            if x == "-":
                problems.append(f"{macro}/{pin}: no pin shape")
                continue
            macros[macro]["pins"][pin] = (float(x), float(y))
        elif kind == "end":
            macro, pin, sort, inst, master, term, x, y, inversions, through = fields
            end = {"pin": pin, "kind": sort, "inst": plain(inst), "master": master, "term": term,
                   "inversions": int(inversions), "through": [] if through == "-" else through.split(",")}
            if sort == "register":
                if x == "-" or pin not in macros[macro]["pins"]:
                    problems.append(f"{macro}/{pin}: no pin shape at {end['inst']}/{term} or at DOUT")
                    continue
                px, py = macros[macro]["pins"][pin]
                end["distance"] = abs(float(x) - px) + abs(float(y) - py)
            end["label"], end["bad"] = end_kind(end)
            macros[macro]["ends"].append(end)

    for macro, figures in macros.items():
        ends = figures["ends"]
        for end in ends:
            figures["kinds"][end["label"]] += 1
            if end["bad"]:
                chain = f" through {','.join(end['through'])}" if end["through"] else " directly"
                problems.append(f"{macro}/{end['pin']} reaches {end['label']} at {end['inst']}{chain}")
            elif end["label"] == "unconnected":
                if bit(end["pin"]) < args.word_bits:
                    figures["unconnected"].append(end["pin"])
                else:
                    figures["unused"].append(end["pin"])
            elif end["distance"] > args.bound:
                far.append({"macro": macro, **end})
        registers = [end for end in ends if end["kind"] == "register"]
        figures["registers"] = registers
        figures["word"] = 1 + max((bit(end["pin"]) for end in registers), default=-1)
        figures["worst"] = max(registers, key=lambda end: end["distance"], default=None)
        if figures["unconnected"]:
            problems.append(f"{macro}: {len(figures['unconnected'])} DOUT pins left unconnected below bit "
                            f"{args.word_bits}: {' '.join(sorted(figures['unconnected'], key=bit))}")
        missing = [pin for pin in figures["pins"] if not any(end["pin"] == pin for end in ends)]
        if missing or len(figures["pins"]) != figures["count"]:
            problems.append(f"{macro}: {figures['count']} DOUT pins, {len(figures['pins'])} placed, "
                            f"no end traced for {' '.join(missing) or 'none'}")
    return macros, problems, far


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

def judge_paths(lines, macros):
    timing, problems, unannotated = {}, [], None
    for kind, fields in lines:
        if kind == "unannotated":
            unannotated = int(fields[0])
            continue
        if kind == "macro":
            timing[fields[0]] = {"count": int(fields[1]), "paths": []}
            continue
        macro, start, end, launch, capture, *numbers, count, names = fields
        slack, arrival, required, launch_latency, capture_latency, setup = (float(value) for value in numbers)
        path = {"start": start, "register": end.rsplit("/", 1)[0], "launch": launch, "capture": capture,
                "slack": slack, "arrival": arrival, "required": required, "launch_latency": launch_latency,
                "capture_latency": capture_latency, "setup": setup, "open": int(count)}
        timing[macro]["paths"].append(path)
        if not start.startswith(f"{macro}/A_DOUT"):
            problems.append(f"{macro}: a path through its DOUT starts at {start}")
        if launch != capture:
            problems.append(f"{macro}: the path to {end} is launched by {launch} and captured by {capture}")
        if int(count):
            problems.append(f"{macro}: {count} drivers on the path to {end} have no parasitics ({names})")

    for macro, figures in macros.items():
        found = timing.get(macro)
        if found is None:
            problems.append(f"{macro}: not in sign-off's netlist")
            continue
        if not found["paths"]:
            problems.append(f"{macro}: no timed path through its DOUT pins")
            continue
        placed = {end["inst"] for end in figures["registers"]}
        timed = {path["register"] for path in found["paths"]}
        if placed != timed:
            problems.append(f"{macro}: the database's read registers and the timed endpoints differ "
                            f"({len(placed - timed)} untimed, {len(timed - placed)} not in the database)")
        found["worst"] = min(found["paths"], key=lambda path: path["slack"])
    for macro in timing:
        if macro not in macros:
            problems.append(f"{macro}: in sign-off's netlist but not in the database")
    if unannotated is None:
        problems.append("the sta session gave no parasitic annotation report")
    return timing, problems, unannotated


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def short(name):
    return name.removeprefix("u_core.").removesuffix(".u_macro")


def print_sinks(macros, args):
    print(f"\nDOUT sinks and distances, Manhattan from the DOUT pin to the register's D pin, um "
          f"(bound {args.bound:.1f})")
    print(f"{'macro':8}{'DOUT':>6}{'direct':>8}{'buffered':>10}{'other':>7}{'open':>6}{'word':>6}"
          f"{'median':>9}{'worst':>9}  worst pin and register")
    for macro, figures in macros.items():
        kinds = figures["kinds"]
        direct = kinds["register D directly"]
        buffered = kinds["register through buffers"]
        opened = kinds["unconnected"]
        other = sum(kinds.values()) - direct - buffered - opened
        distances = sorted(end["distance"] for end in figures["registers"])
        median = distances[len(distances) // 2] if distances else float("nan")
        worst = figures["worst"]
        line = (f"{short(macro):8}{figures['count']:>6}{direct:>8}{buffered:>10}{other:>7}{opened:>6}"
                f"{figures['word']:>6}{median:>9.1f}")
        line += f"{worst['distance']:>9.1f}  {worst['pin']} {worst['inst']}" if worst else f"{'-':>9}"
        print(line)
    for macro, figures in macros.items():
        for label, count in sorted(figures["kinds"].items()):
            if label not in ("register D directly", "register through buffers", "unconnected"):
                print(f"{short(macro)}: {count} ends are {label}")
        if figures["unused"]:
            print(f"{short(macro)}: unused above bit {args.word_bits}: {' '.join(sorted(figures['unused'], key=bit))}")


def print_paths(timing, macros, recorded, unannotated):
    print(f"\nRead paths at the {CORNER} corner, worst setup slack per macro against the estimate of "
          f"{ESTIMATE:.2f} ns, with the clock's late arrival at A_CLK and its early latency at the register, ns")
    print(f"{'macro':8}{'paths':>7}{'slack':>9}{'less est.':>11}{'sign-off':>10}{'arrival':>9}{'required':>10}"
          f"{'A_CLK':>8}{'register':>10}{'setup':>8}  register")
    for macro in macros:
        found = timing.get(macro)
        if not found or "worst" not in found:
            print(f"{short(macro):8}{'-':>7}")
            continue
        worst = found["worst"]
        theirs = (recorded or {}).get(worst["register"])
        print(f"{short(macro):8}{len(found['paths']):>7}{worst['slack']:>9.3f}{worst['slack'] - ESTIMATE:>11.3f}"
              f"{'-' if theirs is None else f'{theirs:.3f}':>10}"
              f"{worst['arrival']:>9.3f}{worst['required']:>10.3f}{worst['launch_latency']:>8.3f}"
              f"{worst['capture_latency']:>10.3f}{worst['setup']:>8.3f}  {worst['register']}")
    paths = [path for found in timing.values() for path in found["paths"]]
    print(f"{unannotated} drivers of the design have no parasitics, and "
          f"{sum(1 for path in paths if path['open'])} read paths pass one in their data or clock path")
    if recorded is None:
        print("sign-off wrote no sta.tsv for the corner, so its own figures are not compared")
        return
    compared = [abs(path["slack"] - recorded[path["register"]]) for path in paths if path["register"] in recorded]
    if compared:
        print(f"{len(compared)} of {len(paths)} paths compared with sign-off's own slack, "
              f"largest difference {max(compared) * 1000:.1f} ps")
    else:
        print(f"none of {len(paths)} paths found among sign-off's own slacks")


def write_tables(out, macros, timing):
    with open(out / "distances.tsv", "w") as stream:
        print("macro\tpin\tkind\tregister\tmaster\tterm\tdistance_um\tthrough", file=stream)
        for macro, figures in macros.items():
            for end in figures["ends"]:
                distance = f"{end['distance']:.3f}" if "distance" in end else "-"
                print("\t".join([macro, end["pin"], end["label"], end["inst"], end["master"], end["term"],
                                 distance, ",".join(end["through"]) or "-"]), file=stream)
    with open(out / "slack.tsv", "w") as stream:
        print("macro\tstart\tregister\tslack_ns\tarrival_ns\trequired_ns\tclock_pin_ns\tcapture_latency_ns\t"
              "setup_ns", file=stream)
        for macro, found in timing.items():
            for path in found["paths"]:
                print("\t".join([macro, path["start"], path["register"]] +
                                [f"{path[key]:.4f}" for key in ("slack", "arrival", "required", "launch_latency",
                                                                "capture_latency", "setup")]), file=stream)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, required=True, help="routed top database")
    parser.add_argument("--signoff", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sdc", action="append", metavar="FILE",
                        help=f"read in this order, as sign-off did; by default {' '.join(DEFAULT_SDC)}")
    parser.add_argument("--bound", type=float, default=BOUND, help="um from DOUT to the read register's D pin")
    parser.add_argument("--macros", type=int, default=MACROS, help="instances of the macro to find")
    parser.add_argument("--word-bits", type=int, default=64,
                        help="DOUT bits from 0 up that must reach a register; those above may be unused")
    parser.add_argument("--edit", type=Path, metavar="SCRIPT",
                        help="run as: openroad -python SCRIPT DATABASE COPY, and check the copy")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the check fails on the register that --edit moved, and on no other")
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()
    args.sdc = args.sdc or DEFAULT_SDC
    if args.expect_fail and not args.edit:
        parser.error("--expect-fail needs --edit")
    return args


def edit(args):
    copy = args.out / f"{args.database.stem}_edited.odb"
    log = args.out / "edit.log"
    copy.unlink(missing_ok=True)
    returncode = run_tool(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           str(args.edit), str(args.database), str(copy)], log)
    moved = [found for line in log.read_text().splitlines() if (found := MOVED.match(line))]
    if returncode != 0 or len(moved) != 1 or not copy.is_file():
        raise CannotRun(f"{args.edit} failed or moved no register ({log})")
    print(f"edit: {moved[0].group(0)}, copy {copy}")
    return copy, plain(moved[0].group(1))


def main():
    args = arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Sessions
    problems, moved = [], None
    sinks, paths = ([], []), ([], [])
    try:
        if not args.database.is_file():
            raise CannotRun(f"no database {args.database}")
        libraries = signoff_libraries(args.signoff, "func", CORNER)
        check_sdc(args.signoff, args.sdc)
        if args.edit:
            args.database, moved = edit(args)
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            sinks_job = pool.submit(sinks_session, args.database, libraries, args.out / "sinks.log")
            paths_job = pool.submit(paths_session, args, libraries, args.out / "paths.log")
            for job, name in ((sinks_job, "sinks"), (paths_job, "paths")):
                try:
                    found = job.result()
                except (CannotRun, OSError) as error:
                    problems.append(f"{name}: {error}")
                    continue
                if name == "sinks":
                    sinks = found
                else:
                    paths = found
    except (CannotRun, OSError) as error:
        problems.append(str(error))
    problems += [f"sinks: {text} ({args.out / 'sinks.log'})" for text in sinks[1][:10]]
    problems += [f"paths: {text} ({args.out / 'paths.log'})" for text in paths[1][:10]]

    # Sinks, distances and slack
    macros, rule, far = judge_sinks(sinks[0], args)
    timing, found, unannotated = judge_paths(paths[0], macros)
    problems += found
    if len(macros) != args.macros:
        problems.append(f"{len(macros)} instances of {MASTER} in {args.database}, not {args.macros}")
    print(f"database {args.database}, sign-off {args.signoff}, {len(macros)} instances of {MASTER}")
    if macros:
        print_sinks(macros, args)
        print_paths(timing, macros, signoff_slacks(args.signoff), unannotated)
    write_tables(args.out, macros, timing)

    # Verdict
    print()
    for text in problems:
        print(f"cannot run: {text}")
    for text in rule:
        print(f"fail: {text}")
    for end in far:
        print(f"fail: {end['macro']}/{end['pin']} to {end['inst']}/{end['term']} is {end['distance']:.1f} um, "
              f"over {args.bound:.1f} um")
    print(f"run time {time.monotonic() - started:.0f} s")
    if args.expect_fail:
        caught = len(far) == 1 and far[0]["inst"] == moved
        if problems or rule or not caught:
            print(f"sram read: FAIL (the far register {moved} was not caught alone)")
            sys.exit(1)
        print(f"sram read: the bad input failed as expected, on {moved} alone")
        return
    if problems:
        print("sram read: FAIL, the check could not run")
        sys.exit(1)
    registers = [end for figures in macros.values() for end in figures["registers"]]
    worst = max((end["distance"] for end in registers), default=float("nan"))
    slack = min(found["worst"]["slack"] for found in timing.values())
    summary = (f"{len(registers)} read registers, worst {worst:.1f} um against {args.bound:.1f} um, "
               f"worst {CORNER} slack {slack:.3f} ns against the {ESTIMATE:.2f} ns estimate")
    if rule or far:
        print(f"sram read: FAIL, {summary}")
        sys.exit(1)
    print(f"sram read: PASS, {summary}")


if __name__ == "__main__":
    main()

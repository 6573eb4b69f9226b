# ============================================================================
# run.py : SRAM read registers, read slack and clock order
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_files import CannotRun, one_file, session_files, session_script  # noqa: E402

HERE = Path(__file__).resolve().parent
MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACROS = 10
BOUND = 100.0
ESTIMATE = 0.85
TIMED = "slow"
DEFAULT_SDC = ["constraints/frontage_ecr_func.sdc"]
TIMEOUT = 1800

# Sign-off's corners and the prefix of their files
CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}

# The functional data pin of every register in the kit
DATA_PINS = {"D"}

# Cells that have a layout and no timing view
PHYSICAL_ONLY = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$")
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box for \S+\.$")

VALUE = r"-?\d+(?:\.\d+)?"
NUMBER = f"({VALUE})"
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
    "order":       re.compile(r"^sram: order (\S+) (\S+)" + 2 * (" " + NUMBER) + 2 * f" ({VALUE}|-)" + r" (\S+)$"),
    "done":        re.compile(r"^sram: done (\d+)$"),
}

# What a bad case's script changed, and in which part of the check it must fail
EDITS = {
    "far register": re.compile(r"^far register: (\S+)" + 3 * (" " + NUMBER) + "$"),
    "late macro":   re.compile(r"^late macro: (\S+) (\S+) (\S+) (\S+)$"),
}


def corner_script(top, corner):
    return session_script(top, "func", CORNERS[corner])


# A file list of sign-off's session at a corner. A build whose checkout has
# moved since sign-off is read with --root, the files under the recorded
# checkout then being taken from the one given.
def listed_files(top, corner, name, root):
    script = corner_script(top, corner)
    if root is None:
        return session_files(script, name)
    text = script.read_text()
    recorded = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    found = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.M)
    if recorded is None or found is None:
        raise CannotRun(f"{script}: no ::so::root or no list ::so::{name}")
    files = []
    for file in re.findall(r'"([^"]+)"', found.group(1)):
        if file.startswith(recorded.group(1) + "/"):
            file = str(root / Path(file).relative_to(recorded.group(1)))
        files.append(file)
    missing = [file for file in files if not Path(file).is_file()]
    if not files or missing:
        raise CannotRun(f"{script}: files of ::so::{name} missing under {root}: {' '.join(missing) or 'the whole list'}")
    return files


# The SDCs must be those that sign-off read in the same mode
def check_sdc(top, files, corner, root):
    script = corner_script(top, corner)
    theirs = [Path(name) for name in listed_files(top, corner, "sdc", root)]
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
def signoff_slacks(top, corner):
    facts = corner_script(top, corner).parent / "sta.tsv"
    if not facts.is_file():
        return None
    found = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and len(fields) == 7 and "/A_DOUT" in fields[6]:
            found[plain(fields[5].rsplit("/", 1)[0])] = float(fields[4])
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


def signoff_spef(args, corner):
    return one_file(args.signoff / "parasitics", f"{CORNERS[corner]}_*.spef")


# Sign-off's own database and parasitics at one corner
def paths_session(database, spef, libraries, sdc, log):
    env = dict(os.environ,
               SRAM_DATABASE=str(database),
               SRAM_SPEF=str(spef),
               SRAM_LIBS=" ".join(libraries),
               SRAM_SDC=" ".join(sdc),
               SRAM_MASTER=MASTER)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "read_paths.tcl")]
    return read_log(log, PATH_LINES, run_tool(command, log, env), "openroad")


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
# Slack and clock order
# ----------------------------------------------------------------------------

def judge_paths(lines, macros, corner):
    timing, problems, unannotated = {}, [], None
    for kind, fields in lines:
        if kind == "unannotated":
            unannotated = int(fields[0])
            continue
        if kind == "macro":
            timing[fields[0]] = {"count": int(fields[1]), "paths": [], "orders": []}
            continue
        if kind == "order":
            macro, pin, clock, register, shared_late, shared_early, shared = fields
            if shared == "-":
                problems.append(f"{macro}: at the {corner} corner its clock shares no pin with that of {pin}")
                continue
            common = float(shared_late) - float(shared_early)
            timing[macro]["orders"].append({
                "register": plain(pin.rsplit("/", 1)[0]), "pin": plain(pin), "clock": float(clock),
                "arrival": float(register), "common": common, "shared": plain(shared),
                "lead": round(float(register) - float(clock) + common, 4)})
            continue
        macro, start, end, launch, capture, *numbers, count, names = fields
        slack, arrival, required, launch_latency, capture_latency, setup = (float(value) for value in numbers)
        path = {"start": start, "register": plain(end.rsplit("/", 1)[0]), "launch": launch, "capture": capture,
                "slack": slack, "arrival": arrival, "required": required, "launch_latency": launch_latency,
                "capture_latency": capture_latency, "setup": setup, "open": int(count)}
        timing[macro]["paths"].append(path)
        if not start.startswith(f"{macro}/A_DOUT"):
            problems.append(f"{macro}: a path through its DOUT starts at {start}")
        if launch != capture:
            problems.append(f"{macro}: the path to {end} is launched by {launch} and captured by {capture}")
        if int(count):
            problems.append(f"{macro}: at the {corner} corner {count} drivers on the path to {end} have no "
                            f"parasitics ({names})")

    for macro, figures in macros.items():
        found = timing.get(macro)
        if found is None:
            problems.append(f"{macro}: not in sign-off's netlist")
            continue
        if not found["paths"]:
            problems.append(f"{macro}: no timed path through its DOUT pins at the {corner} corner")
            continue
        placed = {end["inst"] for end in figures["registers"]}
        timed = {path["register"] for path in found["paths"]}
        if placed != timed:
            problems.append(f"{macro}: the database's read registers and the timed endpoints at the {corner} corner "
                            f"differ ({len(placed - timed)} untimed, {len(timed - placed)} not in the database)")
        if {order["register"] for order in found["orders"]} != timed:
            problems.append(f"{macro}: the clock order at the {corner} corner misses some of its read registers")
        found["worst"] = min(found["paths"], key=lambda path: path["slack"])
        if found["orders"]:
            found["lead"] = min(found["orders"], key=lambda order: order["lead"])
            found["ahead"] = [order for order in found["orders"] if order["lead"] < 0]
    for macro in timing:
        if macro not in macros:
            problems.append(f"{macro}: in sign-off's netlist but not in the database")
    if unannotated is None:
        problems.append(f"the {corner} session gave no parasitic annotation report")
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


def print_paths(timing, macros, recorded):
    print(f"\nRead paths at the {TIMED} corner, worst setup slack per macro against the estimate of "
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


# Each corner's own figures, then sign-off's agreement with them
def print_corners(corners, macros):
    print("\nWorst read slack per corner, ns")
    print(f"{'macro':8}" + "".join(f"{corner:>10}" for corner in corners))
    for macro in macros:
        cells = []
        for timing in corners.values():
            found = timing["timing"].get(macro, {})
            cells.append(f"{found['worst']['slack']:>10.3f}" if "worst" in found else f"{'-':>10}")
        print(f"{short(macro):8}" + "".join(cells))

    print()
    for corner, timing in corners.items():
        paths = [path for found in timing["timing"].values() for path in found["paths"]]
        line = (f"{corner}: {timing['unannotated']} drivers of the design have no parasitics, "
                f"{sum(1 for path in paths if path['open'])} read paths pass one")
        recorded = timing["recorded"]
        if recorded is None:
            print(f"{line}; sign-off wrote no sta.tsv, so its own slacks are not compared")
            continue
        compared = [abs(path["slack"] - recorded[path["register"]]) for path in paths if path["register"] in recorded]
        if compared:
            print(f"{line}; {len(compared)} of {len(paths)} slacks compared with sign-off's own, "
                  f"largest difference {max(compared) * 1000:.1f} ps")
        else:
            print(f"{line}; none of {len(paths)} paths found among sign-off's own slacks")


def print_order(corners, macros):
    print("\nClock order per corner without sign-off's derates, ns. The lead is the early arrival of the macro's "
          "earliest read\nregister less its late arrival at A_CLK, plus the late less early arrival at the last pin "
          "the two clock paths share.")
    print(f"{'macro':8}{'corner':>9}{'A_CLK':>9}{'register':>10}{'shared':>8}{'lead':>9}{'ahead':>7}  "
          "earliest register, parting at")
    for macro in macros:
        for corner, timing in corners.items():
            found = timing["timing"].get(macro, {})
            if "lead" not in found:
                print(f"{short(macro):8}{corner:>9}{'-':>9}")
                continue
            lead = found["lead"]
            print(f"{short(macro):8}{corner:>9}{lead['clock']:>9.4f}{lead['arrival']:>10.4f}{lead['common']:>8.4f}"
                  f"{lead['lead']:>9.4f}{len(found['ahead']):>7}  {lead['register']}, {lead['shared']}")


def write_tables(out, macros, corners):
    with open(out / "distances.tsv", "w") as stream:
        print("macro\tpin\tkind\tregister\tmaster\tterm\tdistance_um\tthrough", file=stream)
        for macro, figures in macros.items():
            for end in figures["ends"]:
                distance = f"{end['distance']:.3f}" if "distance" in end else "-"
                print("\t".join([macro, end["pin"], end["label"], end["inst"], end["master"], end["term"],
                                 distance, ",".join(end["through"]) or "-"]), file=stream)
    with open(out / "slack.tsv", "w") as stream:
        print("corner\tmacro\tstart\tregister\tslack_ns\tarrival_ns\trequired_ns\tclock_pin_ns\tcapture_latency_ns\t"
              "setup_ns", file=stream)
        for corner, timing in corners.items():
            for macro, found in timing["timing"].items():
                for path in found["paths"]:
                    print("\t".join([corner, macro, path["start"], path["register"]] +
                                    [f"{path[key]:.4f}" for key in ("slack", "arrival", "required", "launch_latency",
                                                                    "capture_latency", "setup")]), file=stream)
    with open(out / "order.tsv", "w") as stream:
        print("corner\tmacro\tregister\tclock_pin_late_ns\tregister_early_ns\tshared_ns\tlead_ns\tshared_pin",
              file=stream)
        for corner, timing in corners.items():
            for macro, found in timing["timing"].items():
                for order in found["orders"]:
                    print("\t".join([corner, macro, order["register"]] +
                                    [f"{order[key]:.4f}" for key in ("clock", "arrival", "common", "lead")] +
                                    [order["shared"]]), file=stream)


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
    parser.add_argument("--root", type=Path,
                        help="checkout in which to find the files of sign-off's sessions, when the one it ran "
                             "from has moved")
    parser.add_argument("--bound", type=float, default=BOUND, help="um from DOUT to the read register's D pin")
    parser.add_argument("--macros", type=int, default=MACROS, help="instances of the macro to find")
    parser.add_argument("--word-bits", type=int, default=64,
                        help="DOUT bits from 0 up that must reach a register; those above may be unused")
    parser.add_argument("--edit", type=Path, metavar="SCRIPT",
                        help="run as: openroad -python SCRIPT DATABASE COPY on the routed database and on "
                             "sign-off's, and check the copies; on sign-off's, SRAM_PARASITICS names its SPEF "
                             "files, and a script that changes nets writes them edited to SRAM_PARASITICS_OUT")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the check fails on what --edit changed, and on nothing else")
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()
    args.sdc = args.sdc or DEFAULT_SDC
    if args.expect_fail and not args.edit:
        parser.error("--expect-fail needs --edit")
    return args


# The same script edits both databases, and must name the same change in
# each. Sign-off's parasitics are kept unless the script wrote its own.
def edit(args, databases, spefs):
    copies, changes = [], set()
    folder = args.out / "parasitics_edited"
    shutil.rmtree(folder, ignore_errors=True)
    for role, database in databases.items():
        copy = args.out / f"{role}_edited.odb"
        log = args.out / f"edit_{role}.log"
        copy.unlink(missing_ok=True)
        env = None
        if role == "signoff":
            env = dict(os.environ, SRAM_PARASITICS=" ".join(map(str, spefs.values())), SRAM_PARASITICS_OUT=str(folder))
        returncode = run_tool(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                               str(args.edit), str(database), str(copy)], log, env)
        found = [(kind, match) for line in log.read_text().splitlines()
                 for kind, pattern in EDITS.items() if (match := pattern.match(line))]
        if returncode != 0 or len(found) != 1 or not copy.is_file():
            raise CannotRun(f"{args.edit} failed or changed nothing in {database} ({log})")
        kind, match = found[0]
        print(f"edit of the {role} database: {match.group(0)}")
        copies.append(copy)
        changes.add((kind, plain(match.group(1))))
    if len(changes) != 1:
        raise CannotRun(f"{args.edit} changed different things in the two databases")
    for corner, spef in spefs.items():
        if (folder / spef.name).is_file():
            spefs[corner] = folder / spef.name
            print(f"edit of sign-off's {corner} parasitics: {spefs[corner]}")
    return copies, changes.pop()


def run_sessions(args, problems):
    sinks, corners = ([], []), {}
    libraries, databases = {}, {"routed": args.database,
                                "signoff": args.signoff / "layout" / "final.odb"}
    change = None
    for database in databases.values():
        if not database.is_file():
            raise CannotRun(f"no database {database}")
    spefs = {corner: signoff_spef(args, corner) for corner in CORNERS}
    for corner in CORNERS:
        libraries[corner] = listed_files(args.signoff, corner, "libs", args.root)
        check_sdc(args.signoff, args.sdc, corner, args.root)
    if args.edit:
        (databases["routed"], databases["signoff"]), change = edit(args, databases, spefs)

    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        jobs = {"sinks": pool.submit(sinks_session, databases["routed"], libraries[TIMED], args.out / "sinks.log")}
        for corner in CORNERS:
            jobs[corner] = pool.submit(paths_session, databases["signoff"], spefs[corner], libraries[corner],
                                       args.sdc, args.out / f"paths_{corner}.log")
        for name, job in jobs.items():
            try:
                found = job.result()
            except (CannotRun, OSError) as error:
                problems.append(f"{name}: {error}")
                found = ([], [])
            log = args.out / ("sinks.log" if name == "sinks" else f"paths_{name}.log")
            problems += [f"{name}: {text} ({log})" for text in found[1][:10]]
            if name == "sinks":
                sinks = found
            else:
                corners[name] = found
    return sinks, corners, change


def verdict(args, change, problems, rule, far, late, summary):
    if args.expect_fail:
        if change is None:
            print("sram read: FAIL (the bad input was not made, so the check could not run)")
            sys.exit(1)
        kind, name = change
        if kind == "far register":
            caught = [end["inst"] for end in far] == [name] and not late
        else:
            caught = not far and {macro for macro, corner, found in late} == {name}
        if problems or rule or not caught:
            print(f"sram read: FAIL (the bad input was not caught on the {kind} {name} alone)")
            sys.exit(1)
        print(f"sram read: the bad input failed as expected, on the {kind} {name} alone")
        return
    if problems:
        print("sram read: FAIL, the check could not run")
        sys.exit(1)
    if rule or far or late:
        print(f"sram read: FAIL, {summary}")
        sys.exit(1)
    print(f"sram read: PASS, {summary}")


def main():
    args = arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Sessions
    problems, change = [], None
    sinks, sessions = ([], []), {}
    try:
        sinks, sessions, change = run_sessions(args, problems)
    except (CannotRun, OSError) as error:
        problems.append(str(error))

    # Sinks and distances
    macros, rule, far = judge_sinks(sinks[0], args)
    if len(macros) != args.macros:
        problems.append(f"{len(macros)} instances of {MASTER} in {args.database}, not {args.macros}")

    # Slack and clock order at each corner
    corners = {}
    for corner in CORNERS:
        timing, found, unannotated = judge_paths(sessions.get(corner, ([], []))[0], macros, corner)
        problems += found
        recorded = None
        try:
            recorded = signoff_slacks(args.signoff, corner)
        except CannotRun:
            pass
        corners[corner] = {"timing": timing, "unannotated": unannotated, "recorded": recorded}
    late = [(macro, corner, found) for macro in macros for corner, timing in corners.items()
            if (found := timing["timing"].get(macro, {})).get("ahead")]

    print(f"database {args.database}, sign-off {args.signoff}, {len(macros)} instances of {MASTER}")
    if macros:
        print_sinks(macros, args)
        print_paths(corners[TIMED]["timing"], macros, corners[TIMED]["recorded"])
        print_corners(corners, macros)
        print_order(corners, macros)
    write_tables(args.out, macros, corners)

    # Verdict
    print()
    for text in problems:
        print(f"cannot run: {text}")
    for text in rule:
        print(f"fail: {text}")
    for end in far:
        print(f"fail: {end['macro']}/{end['pin']} to {end['inst']}/{end['term']} is {end['distance']:.1f} um, "
              f"over {args.bound:.1f} um")
    for macro, corner, found in late:
        lead = found["lead"]
        print(f"fail: {short(macro)} at the {corner} corner, A_CLK at {lead['clock']:.4f} ns after its read register "
              f"{lead['register']} at {lead['arrival']:.4f} ns (shared {lead['common']:.4f} ns, lead "
              f"{lead['lead']:.4f} ns), {len(found['ahead'])} of {len(found['orders'])} read registers clocked ahead")
    print(f"run time {time.monotonic() - started:.0f} s")

    summary = None
    if not problems:
        registers = [end for figures in macros.values() for end in figures["registers"]]
        worst = max((end["distance"] for end in registers), default=float("nan"))
        slack = min(found["worst"]["slack"] for found in corners[TIMED]["timing"].values())
        lead = min(((found["lead"]["lead"], macro, corner) for corner, timing in corners.items()
                    for macro, found in timing["timing"].items()))
        summary = (f"{len(registers)} read registers, worst {worst:.1f} um against {args.bound:.1f} um, "
                   f"worst {TIMED} slack {slack:.3f} ns against the {ESTIMATE:.2f} ns estimate, "
                   f"least clock lead {lead[0]:.4f} ns ({short(lead[1])}, {lead[2]}), "
                   f"{len({macro for macro, corner, found in late})} macros clocked after a read register")
    verdict(args, change, problems, rule, far, late, summary)


if __name__ == "__main__":
    main()

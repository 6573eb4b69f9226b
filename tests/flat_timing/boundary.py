# ============================================================================
# boundary.py : partition pin slacks, timing view against flat
# ============================================================================

import concurrent.futures
import math
import re
import subprocess
from pathlib import Path

from run import MODES, CannotRun, arguments, first_problems, one_file, session, split_libraries, verdict

CORNERS = ("slow", "typ", "fast")
SIDES = ("max", "min")
KINDS = ("model", "flat")

# Sign-off writes slacks to 1 fs and the sessions to 0.1 ps or 1 ps
ROUNDING = 0.001


# ----------------------------------------------------------------------------
# Sign-off's session
# ----------------------------------------------------------------------------

# The typical corner is timed when sign-off timed it in every mode
def signoff_corners(top):
    found = [corner for corner in CORNERS
             if all(list((top / "timing" / mode).glob(f"{corner}*/sta.tcl")) for mode in MODES)]
    missing = [corner for corner in ("slow", "fast") if corner not in found]
    if missing:
        raise CannotRun(f"{top}/timing: no {' or '.join(missing)} corner in every mode")
    return found


# The view that sign-off's session read, or its new place when the build
# was moved (--view, with CORNER for the corner)
def partition_view(args, mode, corner):
    read = split_libraries(args.top, mode, corner)[1]
    if len(read) != 1:
        raise CannotRun(f"{args.top}/timing/{mode}/{corner}: {len(read)} partition views in sign-off's list")
    view = Path(args.view.replace("CORNER", corner)) if args.view else Path(read[0])
    if not view.is_file():
        hint = "" if args.view else ", the file that sign-off read; name its new place with --view"
        raise CannotRun(f"no partition view {view}{hint}")
    return view, Path(read[0])


# Sign-off's worst slacks, and the lowest slack that its list of endpoints
# gives at each pin of the view, as endpoint or as startpoint
def signoff_slacks(top, mode, corner, prefix):
    facts = one_file(top / "timing" / mode, f"{corner}*/sta.tsv")
    worst, ends, starts = {}, {}, {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 7:
            for pins, name in ((ends, fields[5]), (starts, fields[6])):
                if name.startswith(prefix):
                    key = (fields[1], name[len(prefix):])
                    pins[key] = min(float(fields[4]), pins.get(key, math.inf))
    if set(worst) != set(SIDES):
        raise CannotRun(f"{facts}: no worst setup and hold slack")
    return worst, ends, starts


# The model session must give sign-off's figures: the worst slack of the
# top, the slack at every input pin of the view, which is an endpoint, and
# at every output pin no more than sign-off's worst path from it. Sign-off
# lists one path an endpoint, so a path through an output pin may be missing
# from its list.
def reproduction(label, result, pins, worst, ends, starts):
    found = []
    for side, key in zip(SIDES, ("setup", "hold")):
        if key in result and abs(result[key] - worst[side]) > ROUNDING:
            found.append(f"{label}: the model session's worst {key} slack is {result[key]:.3f} ns, "
                         f"sign-off's {worst[side]:.3f} ns")
    for name, pin in pins.items():
        for side in SIDES:
            mine = pin[side]["slack"] if pin[side] else None
            if pin["direction"] == "input":
                theirs = ends.get((side, name))
                same = mine is None and theirs is None or None not in (mine, theirs) and abs(mine - theirs) <= ROUNDING
            else:
                theirs = starts.get((side, name))
                same = theirs is None or mine is not None and mine <= theirs + ROUNDING
            if not same:
                found.append(f"{label}: {name} {side} slack {'-' if mine is None else format(mine, '.4f')} "
                             f"in the model session, {'-' if theirs is None else format(theirs, '.4f')} in sign-off's")
    return found


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def read_pins(log):
    pins, problems, done = {}, [], False
    for line in log.read_text().splitlines():
        if not line.startswith("boundary:"):
            continue
        if found := re.match(r"^boundary: pin (\S+) (\w+)$", line):
            pins[found.group(1)] = {"direction": found.group(2)}
        elif (found := re.match(r"^boundary: (max|min) (\S+) (none|(\S+) (-?\d+\.\d+) (\S+) (\S+))$", line)) \
                and found.group(2) in pins:
            path = None
            if found.group(3) != "none":
                path = {"check": found.group(4), "slack": float(found.group(5)),
                        "start": found.group(6), "end": found.group(7)}
            pins[found.group(2)][found.group(1)] = path
        elif line == "boundary: done":
            done = True
        else:
            problems.append(f"unparsed: {line}")
    problems += [f"{name}: no {side} line" for name, pin in pins.items() for side in SIDES if side not in pin]
    if not done:
        problems.append("the pin list did not end")
    elif not pins:
        problems.append("no partition pin")
    return pins, problems


def pin_order(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def figure(path):
    return f"{path['slack']:.3f}" if path else "-"


def difference(model, flat):
    return model["slack"] - flat["slack"] if model and flat else None


def print_pins(label, rows, tolerance):
    print(f"\n{label}")
    print(f"{'pin':16}{'setup_view':>12}{'setup_flat':>12}{'diff':>8}"
          f"{'hold_view':>12}{'hold_flat':>12}{'diff':>8}  flat checks")
    for name, paths in rows:
        line = f"{name:16}"
        checks, over = [], []
        for side in SIDES:
            model, flat = paths[side]
            delta = difference(model, flat)
            line += f"{figure(model):>12}{figure(flat):>12}" + (f"{delta:>+8.3f}" if delta is not None else f"{'-':>8}")
            if flat and flat["check"] not in ("setup", "hold"):
                checks.append(flat["check"])
            if delta is not None and abs(delta) > tolerance or (model is None) != (flat is None):
                over.append("setup" if side == "max" else "hold")
        print(line + "  " + " ".join(checks) + (f"  OVER {' '.join(over)}" if over else ""))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Five paths of each corner, both sides together, in the given order; a
# path with the same figures in both modes takes one row
def path_table(entries, corners, source, order):
    rows = []
    for corner in corners:
        paths = {}
        for entry in entries:
            model, flat = entry["model"], entry["flat"]
            if entry["corner"] != corner or order(model, flat) is None:
                continue
            key = (round(order(model, flat), 3), entry["pin"], entry["side"], figure(model), figure(flat),
                   flat["start"] if flat else "-", flat["end"] if flat else "-")
            paths.setdefault(key, []).append(entry)
        for key in sorted(paths)[:5]:
            model, flat = paths[key][0]["model"], paths[key][0]["flat"]
            delta = difference(model, flat)
            rows.append([corner, ", ".join(entry["mode"] for entry in paths[key]), f"``{key[1]}``",
                         (flat or model)["check"], f"``{key[5]}``" if flat else "-", f"``{key[6]}``" if flat else "-",
                         key[3], key[4], f"{delta:+.3f}" if delta is not None else "-"])
    header = ["Corner", "Mode", "Pin", "Check", "Flat startpoint", "Flat endpoint", "View (ns)", "Flat (ns)",
              "Difference (ns)"]
    return (f".. Generated by tests/flat_timing/boundary.py from {source}\n\n"
            + rst_table(header, rows) + "\n")


def lowest_view_slack(model, flat):
    return model["slack"] if model else None


def largest_difference(model, flat):
    return -abs(difference(model, flat)) if model and flat else None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = arguments()
    parser.add_argument("--clock-pins", default="clk", help="partition pins left out, space separated")
    parser.add_argument("--view", help="the partition's timing views, CORNER for slow, typ or fast; "
                                       "by default the files that sign-off read")
    parser.add_argument("--new-view", action="store_true",
                        help="the views are not those that sign-off read, so sign-off's figures are not "
                             "required of the model session")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    parser.add_argument("--expect-fail", metavar="PIN",
                        help="pass only on a setup difference at this pin at every corner and mode")
    parser.set_defaults(no_spef=False, ideal_clocks=False, partition_netlist=None)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    prefix = f"{args.instance}/"

    # Sessions: the top through the view as sign-off times it, and flat
    problems, results, views, corners = [], {}, {}, []
    try:
        top_netlist = one_file(args.top / "layout", "final.v")
        partition_netlist = one_file(args.partition / "layout", "final.v")
        corners = signoff_corners(args.top)
        for mode in MODES:
            if not (args.sdc_dir / f"frontage_ecr_{mode}.sdc").is_file():
                raise CannotRun(f"no SDC for mode {mode} in {args.sdc_dir}")
        for corner in corners:
            for mode in MODES:
                views[(corner, mode)] = partition_view(args, mode, corner)
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = {}
            for (corner, mode), (view, _) in views.items():
                for kind in KINDS:
                    settings = {"FLAT_BOUNDARY": "yes", "FLAT_CLOCK_PINS": args.clock_pins}
                    if kind == "model":
                        settings["FLAT_VIEW"] = str(view)
                    jobs[(corner, mode, kind)] = pool.submit(session, args, corner, mode, top_netlist,
                                                             partition_netlist, args.out / f"{kind}_{corner}_{mode}.log",
                                                             settings)
            for key, job in jobs.items():
                results[key] = job.result()
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    for (corner, mode), (view, read) in views.items():
        state = "the file that sign-off read" if view == read else f"sign-off read {read}"
        print(f"view {corner}/{mode}: {view} ({state})")

    # Pins of both sessions
    entries, violations, flagged = [], [], set()
    for corner in corners:
        for mode in MODES:
            label = f"{corner}/{mode}"
            if any((corner, mode, kind) not in results for kind in KINDS):
                continue
            pins = {}
            for kind in KINDS:
                result = results[(corner, mode, kind)]
                problems += first_problems(f"{label} {kind}", result)
                unannotated = result.get("unannotated", 0) + result.get("partial", 0)
                if unannotated:
                    problems.append(f"{label} {kind}: {unannotated} loaded nets without parasitics ({result['log']})")
                pins[kind], unread = read_pins(result["log"])
                problems += [f"{label} {kind}: {text} ({result['log']})" for text in unread]
            for kind, other in (KINDS, KINDS[::-1]):
                problems += [f"{label}: pin {name} only in the {kind} session"
                             for name in sorted(set(pins[kind]) - set(pins[other]), key=pin_order)]
            if not args.new_view:
                try:
                    problems += reproduction(label, results[(corner, mode, "model")], pins["model"],
                                             *signoff_slacks(args.top, mode, corner, prefix))
                except (CannotRun, OSError, ValueError) as error:
                    problems.append(f"{label}: {error}")

            rows = []
            for name in sorted(set(pins["model"]) & set(pins["flat"]), key=pin_order):
                paths = {side: (pins["model"][name].get(side), pins["flat"][name].get(side)) for side in SIDES}
                rows.append((name, paths))
                for side, (model, flat) in paths.items():
                    entries.append({"corner": corner, "mode": mode, "pin": name, "side": side,
                                    "model": model, "flat": flat})
                    check = "setup" if side == "max" else "hold"
                    if (model is None) != (flat is None):
                        violations.append(f"{label}: {name} {check} timed only "
                                          f"{'flat' if model is None else 'through the view'}")
                    elif model and abs(difference(model, flat)) > args.tolerance:
                        violations.append(f"{label}: {name} {check} differs by {difference(model, flat):+.3f} ns "
                                          f"(view {model['slack']:.3f}, flat {flat['slack']:.3f})")
                        flagged.add((corner, mode, name, side))
            print_pins(f"{label}: slack through each pin, ns, view less flat", rows, args.tolerance)

    # Files for the record
    with open(args.out / "boundary.tsv", "w") as stream:
        print("corner\tmode\tpin\tside\tview_check\tview_slack\tflat_check\tflat_slack\tdifference"
              "\tflat_startpoint\tflat_endpoint", file=stream)
        for entry in entries:
            model, flat = entry["model"], entry["flat"]
            delta = difference(model, flat)
            print("\t".join([entry["corner"], entry["mode"], entry["pin"], entry["side"],
                             model["check"] if model else "-", figure(model),
                             flat["check"] if flat else "-", figure(flat),
                             f"{delta:+.3f}" if delta is not None else "-",
                             flat["start"] if flat else "-", flat["end"] if flat else "-"]), file=stream)
    source = f"{args.top} and {args.partition}"
    (args.out / "worst_paths.rst").write_text(path_table(entries, corners, source, lowest_view_slack))
    (args.out / "largest_differences.rst").write_text(path_table(entries, corners, source, largest_difference))
    print(f"\nwritten: boundary.tsv, worst_paths.rst and largest_differences.rst in {args.out}")

    # Verdict
    wanted = {(corner, mode, args.expect_fail, "max") for corner in corners for mode in MODES}
    verdict("boundary timing", problems, violations,
            args.expect_fail and f"a setup difference at {args.expect_fail} at every corner and mode",
            bool(corners) and wanted <= flagged)
    print(f"boundary timing: PASS, every difference within {args.tolerance * 1000:.0f} ps")


if __name__ == "__main__":
    main()

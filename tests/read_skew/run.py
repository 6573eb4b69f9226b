# ============================================================================
# run.py : clock skews of the SPI read crossing against its budget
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
CORNERS = ("slow", "typ", "fast")
TIMEOUT = 1800

# Register groups, as the change's SDC names them, and their clocks
GROUPS = {
    "read_addr":   ("u_core.u_spi.read_addr*",                "spi_clk"),
    "read_toggle": ("u_core.u_spi.read_toggle*",              "spi_clk"),
    "stage":       ("u_core.u_spi.u_read_sync.sync_stage1*",  "core_clk"),
    "read_hold":   ("u_core.u_spi.read_hold*",                "core_clk"),
}

# Each skew: the register taken late, the register taken early
TERMS = (("stage", "read_hold"), ("read_addr", "read_toggle"))
LABELS = ("derated", "underated")
FIGURES = ("common", "derated", "underated", "nominal")
DEFAULT_SDC = ["constraints/frontage_ecr_func.sdc", "constraints/frontage_ecr_ovr_func.sdc"]

# Cells that have a layout and no timing view
PHYSICAL_ONLY = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$")

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
LINES = {
    "clock":    re.compile(r"^skew: clock (\S+) " + NUMBER + "$"),
    "group":    re.compile(r"^skew: group (\S+) (\d+)$"),
    "register": re.compile(r"^skew: register (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$"),
    "source":   re.compile(r"^skew: source (\S+) (\S+)$"),
    "path":     re.compile(r"^skew: path (\S+)((?: \S+)*)$"),
    "other":    re.compile(r"^skew: other (\S+) (\S+) (\S+)$"),
    "arrival":  re.compile(r"^skew: arrival (derated|underated) (\S+)" + 4 * (" " + NUMBER) + "$"),
    "done":     re.compile(r"^skew: done$"),
}
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box for \S+\.$")


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_text(files):
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise CannotRun(f"no SDC {' '.join(missing)}")
    return "\n".join(Path(name).read_text().replace("\\\n", " ") for name in files)


def derates(text):
    found = {(side, kind): float(value) for side, kind, value in
             re.findall(r"^set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+" + NUMBER + r"\s*$",
                        text, re.M)}
    wanted = [(side, kind) for side in ("early", "late") for kind in ("cell_delay", "net_delay")]
    missing = [f"-{side} -{kind}" for side, kind in wanted if (side, kind) not in found]
    if missing:
        raise CannotRun(f"the SDCs set no derate {', '.join(missing)}, so the late and early arrivals "
                        "would not cover on-chip variation")
    return found


# The bound of the read crossing, whose margin below two core cycles is the
# budget of both skews
def crossing_bound(text):
    source, target = GROUPS["read_addr"][0], GROUPS["read_hold"][0]
    found = re.findall(r"^set_max_delay\s+-ignore_clock_latency\s+" + NUMBER + r"\s+"
                       + re.escape(f"-from [get_cells {{{source}}}] -to [get_cells {{{target}}}]"), text, re.M)
    if len(found) != 1:
        raise CannotRun(f"{len(found)} bounds from {source} to {target} in the SDCs; name the budget with --budget")
    return float(found[0])


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(args, corner, sdc_files, log):
    env = dict(os.environ,
               SKEW_NETLIST=str(one_file(args.top / "layout", "final.v")),
               SKEW_SPEF=str(one_file(args.top / "parasitics", f"{corner}_*.spef")),
               SKEW_LIBS=" ".join(signoff_libraries(args.top, "func", corner)),
               SKEW_SDC=" ".join(sdc_files),
               SKEW_GROUPS=" ".join(f"{group} {pattern}" for group, pattern in args.patterns.items()))
    with open(log, "w") as stream:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(HERE / "read_skew.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    return read_log(log, done.returncode)


def read_log(log, returncode):
    result = {"clocks": {}, "groups": {}, "registers": {}, "sources": {}, "paths": {},
              "arrivals": {label: {} for label in LABELS},
              "problems": [], "missing": []}
    problems = result["problems"]
    done = False
    for line in log.read_text().splitlines():
        kind, found = next(((kind, found) for kind, pattern in LINES.items() if (found := pattern.match(line))),
                           (None, None))
        if kind == "clock":
            result["clocks"][found.group(1)] = float(found.group(2))
        elif kind == "group":
            result["groups"][found.group(1)] = int(found.group(2))
        elif kind == "register":
            group, name, clock, leaf, port, entry, depth, unannotated = found.groups()
            result["registers"][name] = {"group": group, "clock": clock, "leaf": leaf, "port": port,
                                         "entry": entry, "depth": int(depth), "unannotated": int(unannotated)}
        elif kind == "source":
            result["sources"][found.group(1)] = found.group(2)
        elif kind == "path":
            result["paths"][found.group(1)] = found.group(2).split()
        elif kind == "other":
            problems.append(f"{found.group(2)} ({found.group(3)}) matches group {found.group(1)} "
                            "but is not a register with one clock")
        elif kind == "arrival":
            figures = [float(value) for value in found.groups()[2:]]
            result["arrivals"][found.group(1)][found.group(2)] = dict(zip(("late", "early", "late_fall", "early_fall"),
                                                                          figures))
        elif kind == "done":
            done = True
        elif (black_box := BLACK_BOX.match(line)) and PHYSICAL_ONLY.match(black_box.group(1)):
            continue
        else:
            problems.append(f"unparsed: {line}")
    if returncode != 0:
        problems.append(f"sta ended with code {returncode}")
    if not done:
        problems.append("the session did not end")
    return result


# Register lines checked against their group, clock and tree; the figures
# taken are the rising arrivals at each clock pin
def check_registers(result, patterns):
    problems, missing = [], []
    registers, arrivals, clocks = result["registers"], result["arrivals"], result["clocks"]
    for group, pattern in patterns.items():
        if result["groups"].get(group, 0) == 0:
            missing.append(f"no register in group {group} ({pattern})")
    for name, register in registers.items():
        wanted = GROUPS[register["group"]][1]
        if register["clock"] != wanted:
            problems.append(f"{name}: clocked by {register['clock']}, not {wanted}")
        path = result["paths"].get(name, [])
        if not path or any(pin not in arrivals[label] for pin in path for label in LABELS):
            problems.append(f"{name}: no clock path, or no arrival at a pin of it")
        if register["port"] == "-" or register["unannotated"]:
            problems.append(f"{name}: the clock tree to the port is not traced with parasitics "
                            f"(port {register['port']}, {register['unannotated']} unannotated nets)")
        for label in LABELS:
            figures = arrivals[label].get(name)
            entry = arrivals[label].get(register["entry"])
            if figures is None or entry is None:
                problems.append(f"{name}: no {label} arrival at its clock pin or at {register['entry']}")
                continue

            # A rise that came from the falling source edge would carry half
            # a period
            half = clocks.get(register["clock"], 0) / 2
            if not figures["early"] <= figures["late"] < min(figures["early_fall"], half):
                problems.append(f"{name}: {label} rising arrivals {figures['early']:.3f} and {figures['late']:.3f} ns "
                                f"are not those of a rising edge at time zero")
        if all(name in arrivals[label] for label in LABELS):
            derated, underated = (arrivals[label][name] for label in LABELS)
            if not (derated["late"] > underated["late"] and derated["early"] < underated["early"]):
                problems.append(f"{name}: the derates did not widen its arrivals")
    for name, source in result["sources"].items():
        if registers.get(name, {}).get("group") == "stage" and registers.get(source, {}).get("group") != "read_toggle":
            problems.append(f"{name}: its data pin is fed by {source}, not by a read_toggle register")
    return problems, missing


# ----------------------------------------------------------------------------
# Skews
# ----------------------------------------------------------------------------

def members(result, group):
    return [name for name, register in result["registers"].items() if register["group"] == group]


# Worst pair of one term: the latest register of the first group against
# the earliest of the second
def worst_term(result, label, late_group, early_group, early_side="early"):
    arrivals = result["arrivals"][label]
    late = max(members(result, late_group), key=lambda name: arrivals[name]["late"])
    early = min(members(result, early_group), key=lambda name: arrivals[name][early_side])
    late_figure, early_figure = arrivals[late]["late"], arrivals[early][early_side]
    return {"skew": late_figure - early_figure, "late": late, "early": early,
            "late_figure": late_figure, "early_figure": early_figure}


# The same with the pessimism of the shared clock path removed, as the
# timer does within one clock: the late and early arrivals at the last pin
# that both registers' trees share are one edge on silicon, so their
# difference is taken off each pair
def worst_common_term(result, late_group, early_group):
    arrivals, paths = result["arrivals"]["derated"], result["paths"]
    worst = None
    for late in members(result, late_group):
        for early in members(result, early_group):
            shared = [pin for pin, other in zip(paths[late], paths[early]) if pin == other]
            if not shared or paths[late][:len(shared)] != shared:
                raise CannotRun(f"{late} and {early} share no clock path from the port")
            credit = arrivals[shared[-1]]["late"] - arrivals[shared[-1]]["early"]
            skew = arrivals[late]["late"] - arrivals[early]["early"] - credit
            if worst is None or skew > worst["skew"]:
                worst = {"skew": skew, "late": late, "early": early, "shared": shared[-1], "credit": credit,
                         "late_figure": arrivals[late]["late"], "early_figure": arrivals[early]["early"]}
    return worst


def short(name):
    return name.removeprefix("u_core.u_spi.").split("$")[0]


def print_corner(corner, result, figures):
    print(f"\n{corner}: clock arrivals at the register clock pins, ns")
    print(f"{'group':12}{'count':>6}  {'clock':10}{'derated early':>15}{'late':>8}{'underated early':>17}{'late':>8}")
    for group in GROUPS:
        names = [name for name, register in result["registers"].items() if register["group"] == group]
        if not names:
            continue
        line = f"{group:12}{len(names):>6}  {result['registers'][names[0]]['clock']:10}"
        for label, width in zip(LABELS, (15, 17)):
            line += f"{min(result['arrivals'][label][name]['early'] for name in names):>{width}.3f}"
            line += f"{max(result['arrivals'][label][name]['late'] for name in names):>8.3f}"
        print(line)
    print(f"\n{corner}: skews, ns, late arrival less early arrival; common removes the shared path's pessimism, "
          "derated takes whole latencies, nominal takes both late without derates")
    print(f"{'term':26}" + "".join(f"{key:>11}" for key in FIGURES) + "  common pair, shared pin and its credit")
    for (late_group, early_group), term in zip(TERMS, figures["terms"]):
        common = term["common"]
        print(f"{late_group + ' - ' + early_group:26}" + "".join(f"{term[key]['skew']:>11.3f}" for key in FIGURES)
              + f"  {short(common['late'])} {common['late_figure']:.3f}, "
              f"{short(common['early'])} {common['early_figure']:.3f}, {common['shared']} {common['credit']:.3f}")
    print(f"{'sum':26}" + "".join(f"{figures[key]:>11.3f}" for key in FIGURES))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sdc", action="append", metavar="FILE", help="read in this order; by default the top's "
                        "functional SDC and the change's")
    parser.add_argument("--budget", type=float, help="ns; by default two core cycles less the crossing's bound")
    parser.add_argument("--pattern", action="append", default=[], metavar="GROUP=PATTERN",
                        help=f"in place of a group's cell pattern; groups {', '.join(GROUPS)}")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--expect-fail", choices=("over", "missing"),
                        help="pass only on a sum over the budget, or only on a group without registers")
    args = parser.parse_args()
    args.sdc = args.sdc or DEFAULT_SDC
    args.patterns = {group: pattern for group, (pattern, _) in GROUPS.items()}
    for item in args.pattern:
        group, _, pattern = item.partition("=")
        if group not in GROUPS or not pattern:
            parser.error(f"--pattern {item}: no group {group} or no pattern")
        args.patterns[group] = pattern
    return args


def main():
    args = arguments()
    args.out.mkdir(parents=True, exist_ok=True)

    # Constraints and sessions, one a corner
    problems, missing, results, bound = [], [], {}, None
    try:
        text = sdc_text(args.sdc)
        factors = derates(text)
        print("derates: " + ", ".join(f"{side} {kind} {value}" for (side, kind), value in sorted(factors.items())))
        if args.budget is None:
            bound = crossing_bound(text)
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = {corner: pool.submit(session, args, corner, args.sdc, args.out / f"{corner}.log")
                    for corner in CORNERS}
            for corner, job in jobs.items():
                try:
                    results[corner] = job.result()
                except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
                    problems.append(f"{corner}: {error}")
    except (CannotRun, OSError) as error:
        problems.append(str(error))

    # Skews of each corner
    worst, rows = None, []
    for corner, result in results.items():
        log = args.out / f"{corner}.log"
        found, lacking = check_registers(result, args.patterns)
        problems += [f"{corner}: {text} ({log})" for text in result["problems"][:10] + found]
        missing += [f"{corner}: {text}" for text in lacking]
        if result["problems"] or found or lacking:
            continue
        if bound is not None:
            period = result["clocks"].get("core_clk")
            if period is None:
                problems.append(f"{corner}: no core_clk in the session ({log})")
                continue
            budget = 2 * period - bound
            origin = f"2 x {period:.3f} - {bound:.3f} ns, the crossing's bound"
        else:
            budget, origin = args.budget, "--budget"
        # Only the common sum is held against the budget. The whole-latency
        # figures count the shared tree and the clock pad's early and late
        # load as if they could differ between two registers.
        try:
            terms = [{"common": worst_common_term(result, *pair),
                      "derated": worst_term(result, "derated", *pair),
                      "underated": worst_term(result, "underated", *pair),
                      "nominal": worst_term(result, "underated", *pair, early_side="late")}
                     for pair in TERMS]
        except CannotRun as error:
            problems.append(f"{corner}: {error}")
            continue
        figures = {"terms": terms, **{key: sum(term[key]["skew"] for term in terms) for key in FIGURES}}
        print_corner(corner, result, figures)
        for label in LABELS:
            for name, figure in result["arrivals"][label].items():
                if name in result["registers"]:
                    rows.append([corner, label, result["registers"][name]["group"], name,
                                 f"{figure['early']:.6f}", f"{figure['late']:.6f}"])
        if worst is None or figures["common"] - budget > worst["common"] - worst["budget"]:
            worst = {"corner": corner, "budget": budget, "origin": origin, **figures}
    with open(args.out / "arrivals.tsv", "w") as stream:
        print("corner\tlabel\tgroup\tregister\tearly\tlate", file=stream)
        for row in rows:
            print("\t".join(row), file=stream)

    # Verdict
    print()
    for text in problems + missing:
        print(f"cannot run: {text}")
    if worst is not None:
        print(f"budget: {worst['budget']:.3f} ns ({worst['origin']})")
    over = worst is not None and worst["common"] > worst["budget"]
    if args.expect_fail:
        caught = over if args.expect_fail == "over" else bool(missing)
        others = problems + (missing if args.expect_fail == "over" else [])
        if others or not caught:
            print(f"read skew: FAIL (the bad input was not caught as {args.expect_fail})")
            sys.exit(1)
        print(f"read skew: the bad input failed as expected ({args.expect_fail})")
        return
    if problems or missing or worst is None or len(results) != len(CORNERS):
        print("read skew: FAIL, the check could not run")
        sys.exit(1)
    summary = (f"worst {worst['common']:.3f} ns at {worst['corner']}, derated without the shared path's "
               f"pessimism ({worst['derated']:.3f} ns on whole latencies), against a budget of {worst['budget']:.3f} ns")
    if over:
        print(f"read skew: FAIL, {summary}")
        sys.exit(1)
    print(f"read skew: PASS, {summary}")


if __name__ == "__main__":
    main()

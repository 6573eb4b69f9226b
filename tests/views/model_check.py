# ============================================================================
# model_check.py : top timing model read back against its database
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CORNERS = ("slow", "typ", "fast")
LOADS = ("3", "10")
TOLERANCE = 0.020

ARRIVAL = re.compile(r"^model: arrival (\S+) (\S+) \((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
NO_ARRIVAL = re.compile(r"^model: arrival (\S+) (\S+) none$")
CLOCK = re.compile(r"^model: clock (\S+) (\S+) (\S+) (\S+)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# write_timing_model leaves the SDC's derates out of its arcs, so both sides
# are timed without them. The board's drive is left out as in the model.
def reference_sdc(source, target):
    text = source.read_text()
    text, drives = re.subn(r"^set_driving_cell .*\n", "", text, flags=re.M)
    text, derates = re.subn(r"^set_timing_derate .*\n", "", text, flags=re.M)
    if drives != 1 or derates == 0:
        raise CannotRun(f"{source}: {drives} set_driving_cell and {derates} set_timing_derate lines, "
                        "expected one and some")
    banner = f"# Written by tests/views/model_check.py from {source}: no driving cell, no derates\n"
    target.write_text(banner + text)


def wrapper_netlist(liberty, target):
    ports = {}
    pin = None
    for line in liberty.read_text().splitlines():
        if found := re.match(r'^\s*pin\("([^"]+)"\)\s*\{\s*$', line):
            pin = found.group(1)
        elif pin and (found := re.match(r"^\s*direction : (\w+);\s*$", line)):
            parts = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
            if parts is None:
                raise CannotRun(f"{liberty}: unparsed pin name {pin}")
            name, index = parts.groups()
            entry = ports.setdefault(name, {"direction": found.group(1), "bits": set()})
            if entry["direction"] != found.group(1):
                raise CannotRun(f"{liberty}: bus {name} with bits of both directions")
            if index is not None:
                entry["bits"].add(int(index))
            pin = None
    if "clk" not in ports or not any(entry["direction"] == "output" for entry in ports.values()):
        raise CannotRun(f"{liberty}: no clk pin or no output pins")

    declarations, connections = [], []
    for name, entry in ports.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{name};")
        connections.append(f"    .{name}({name})")
    target.write_text(
        f"// Written by tests/views/model_check.py from {liberty.name}\n"
        f"module frontage_ecr_wrapper ({', '.join(ports)});\n"
        + "\n".join(declarations) + "\n\n"
        "  frontage_ecr u_top (\n" + ",\n".join(connections) + "\n  );\n"
        "endmodule\n")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(command, script, env, log):
    with open(log, "w") as stream:
        done = subprocess.run(command + [str(script)], env=dict(os.environ, **env), cwd=ROOT,
                              stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    return read_log(log, done.returncode)


def read_log(log, returncode):
    result = {"arrivals": {}, "clocks": {}, "problems": [], "log": log}
    for line in log.read_text().splitlines():
        if found := ARRIVAL.match(line):
            port, load, clock, edge = found.group(1, 2, 3, 4)
            for transition, value in (("r", found.group(6)), ("f", found.group(8))):
                if value != "---":
                    result["arrivals"][(load, port, clock, edge, transition)] = float(value)
        elif found := NO_ARRIVAL.match(line):
            result["problems"].append(f"no arrival at {found.group(1)} with load {found.group(2)}")
        elif found := CLOCK.match(line):
            result["clocks"][found.group(1)] = (float(found.group(3)), float(found.group(4)))
        elif line.startswith("model: done"):
            result["done"] = True
        elif line.startswith("model:"):
            result["problems"].append(f"unparsed: {line}")
        elif re.match(r"^(\[?ERROR|\[?WARNING|Error|Warning)", line):
            result["problems"].append(line)
    if returncode != 0:
        result["problems"].append(f"ended with code {returncode}")
    if "done" not in result:
        result["problems"].append("no end marker")
    return result


def run_corner(args, corner):
    out = args.out / corner
    out.mkdir(parents=True, exist_ok=True)
    liberty = args.liberty_dir / f"frontage_ecr_{corner}.lib"
    spef = args.views / f"frontage_ecr_{corner}.spef"
    for path in (liberty, spef, args.database):
        if not path.is_file():
            raise CannotRun(f"no {path}")
    wrapper_netlist(liberty, out / "wrapper.v")
    loads = " ".join(args.loads)

    database = session(
        ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], HERE / "model_database.tcl",
        {"PNR_LEVEL": "frontage_ecr", "PNR_BUILD": str(args.build), "PNR_CORNER": corner,
         "MODEL_DATABASE": str(args.database), "MODEL_SPEF": str(spef.resolve()),
         "MODEL_SDC": str(args.sdc.resolve()), "MODEL_LOADS": loads},
        out / "database.log")
    model = session(
        ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"], HERE / "model_wrapper.tcl",
        {"MODEL_LIBERTY": str(liberty.resolve()), "MODEL_WRAPPER": str((out / "wrapper.v").resolve()),
         "MODEL_SDC": str(args.sdc.resolve()), "MODEL_LOADS": loads},
        out / "model.log")
    return database, model


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(corner, database, model, tolerance):
    rows, faults = [], []
    if database["clocks"] != model["clocks"]:
        faults.append(f"{corner}: clocks differ, database {database['clocks']}, model {model['clocks']}")
    keys = set(database["arrivals"]) | set(model["arrivals"])
    for key in sorted(keys, key=lambda key: (float(key[0]), *key[1:])):
        load, port, clock, edge, transition = key
        edge_time = database["clocks"].get(clock, (0.0, 0.0))[0 if edge == "^" else 1]
        reference, value = database["arrivals"].get(key), model["arrivals"].get(key)
        if reference is None or value is None:
            side = "database" if reference is None else "model"
            faults.append(f"{corner}: {port} at {load} pF, {clock} {edge} {transition}: no arrival in the {side}")
            continue
        difference = value - reference
        rows.append((corner, load, port, f"{clock} {edge}", transition,
                     reference - edge_time, value - edge_time, difference))
        if abs(difference) > tolerance:
            faults.append(f"{corner}: {port} at {load} pF, {clock} {edge} {transition}: model "
                          f"{value - edge_time:.5f} ns, database {reference - edge_time:.5f} ns "
                          f"({difference * 1000:+.1f} ps)")

    # A report that was not renewed after set_load gives equal figures
    for side, result in (("database", database), ("model", model)):
        figures = {}
        for (load, *arc), value in result["arrivals"].items():
            figures.setdefault(tuple(arc), set()).add(value)
        loads = len({key[0] for key in result["arrivals"]})
        stale = [arc for arc, values in figures.items() if len(values) < loads]
        if stale:
            faults.append(f"{corner}: {len(stale)} arrivals in the {side} equal at every load, "
                          f"first {' '.join(stale[0])}")
    return rows, faults


def print_table(rows, stream, everything):
    header = f"{'corner':7}{'load':>5}  {'output':14}{'clock':12}{'rf':3}{'database':>10}{'model':>10}{'diff_ps':>9}"
    print(header, file=stream)
    for row in rows:
        if everything or row[2] == "host_clk":
            corner, load, port, clock, transition, reference, value, difference = row
            print(f"{corner:7}{load:>5}  {port:14}{clock:12}{transition:3}{reference:>10.5f}{value:>10.5f}"
                  f"{difference * 1000:>9.1f}", file=stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="the top's views folder")
    parser.add_argument("--database", type=Path, required=True, help="the database the views came from")
    parser.add_argument("--build", type=Path, required=True, help="build folder with the partition's models")
    parser.add_argument("--liberty-dir", type=Path, help="models to read back, in place of the views'")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--loads", nargs="+", default=LOADS, help="output loads in pF")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--expect-fail", metavar="OUTPUT", help="pass only on a difference at this output")
    args = parser.parse_args()
    args.liberty_dir = args.liberty_dir or args.views
    args.database = args.database.resolve()
    args.build = args.build.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    args.sdc = args.out / "reference_func.sdc"

    # Sessions, two a corner
    problems, faults, rows = [], [], []
    results = {}
    try:
        reference_sdc(args.views / "frontage_ecr_func.sdc", args.sdc)
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            jobs = {corner: pool.submit(run_corner, args, corner) for corner in args.corners}
            for corner, job in jobs.items():
                results[corner] = job.result()
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    # Arcs
    for corner, (database, model) in results.items():
        for result in (database, model):
            problems += [f"{corner}: {text} ({result['log']})" for text in result["problems"][:10]]
            if len(result["problems"]) > 10:
                problems.append(f"{corner}: {len(result['problems']) - 10} more in {result['log']}")
        if not database["arrivals"]:
            problems.append(f"{corner}: no arrivals read from {database['log']}")
        corner_rows, corner_faults = compare(corner, database, model, args.tolerance)
        rows += corner_rows
        faults += corner_faults

    with open(args.out / "arcs.txt", "w") as stream:
        print_table(rows, stream, everything=True)
    print_table(rows, sys.stdout, everything=False)
    for corner in results:
        for load in args.loads:
            selected = [row for row in rows if row[0] == corner and row[1] == load]
            if selected:
                worst = max(selected, key=lambda row: abs(row[7]))
                print(f"{corner} {load} pF: {len(selected)} arcs, largest difference "
                      f"{worst[7] * 1000:+.1f} ps at {worst[2]} ({worst[3]} {worst[4]})")
    print(f"all arcs: {args.out / 'arcs.txt'}")

    # Verdict
    for text in problems:
        print(f"cannot run: {text}")
    for text in faults[:40]:
        print(f"difference: {text}")
    if len(faults) > 40:
        print(f"difference: {len(faults) - 40} more")
    if args.expect_fail:
        if problems or not any(f": {args.expect_fail} at " in text for text in faults):
            print(f"model check: FAIL (the bad model was not caught at {args.expect_fail})")
            sys.exit(1)
        print("model check: the bad model failed as expected")
        return
    if problems or faults:
        print("model check: FAIL")
        sys.exit(1)
    print(f"model check: PASS, every output arc within {args.tolerance * 1000:.0f} ps of the database")


if __name__ == "__main__":
    main()

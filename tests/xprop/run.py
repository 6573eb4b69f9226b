#!/usr/bin/env python3
# ============================================================================
# run.py : four-state reset check of the chip RTL in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xprop", "xprop_tb.sv")


def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]


# ============================================================================
# Icarus workarounds
# ============================================================================

# Icarus 13 rejects three constructs that Verilator, Yosys and slang accept.
# Each is rewritten in the bench's copy of the RTL, never in rtl/, to an
# equivalent form, and every rewrite is listed in the run's output.

def split_top_level(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    items.append(current.strip())
    return items


def replace_indexing(source, name):
    # NAME[expr] becomes NAME_at(expr), with nested brackets kept whole
    pattern = re.compile(r"\b" + name + r"\[")
    result, position = "", 0
    while True:
        match = pattern.search(source, position)
        if not match:
            return result + source[position:]
        depth, end = 1, match.end()
        while depth:
            depth += {"[": 1, "]": -1}.get(source[end], 0)
            end += 1
        result += source[position:match.start()] + name + "_at(" + source[match.end():end - 1] + ")"
        position = end


def unpacked_parameters(source):
    # localparam int NAME [N] = '{...}; becomes a function of the index. An
    # unknown index returns 0, as a read of an int array does.
    declaration = re.compile(r"localparam\s+int\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{(.*?)\}\s*;", re.S)
    names = []

    def rewrite(match):
        name, size, body = match.group(1), int(match.group(2)), match.group(3)
        values = split_top_level(body)
        if len(values) != size:
            raise SystemExit(f"xprop: {name} has {len(values)} values for {size} entries")
        names.append(name)
        cases = " ".join(f"{index}: return {value};" for index, value in enumerate(values))
        return (f"function automatic int {name}_at(input logic [31:0] index); "
                f"case (index) {cases} default: return 0; endcase endfunction")

    source = declaration.sub(rewrite, source)
    for name in names:
        source = replace_indexing(source, name)
    return source, [f"unpacked array parameter {name} read through a function" for name in names]


def enum_conditionals(source):
    # A conditional between two members of an enum is cast back to the enum
    notes = []
    types = re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", source)
    for type_name in types:
        for variable in re.findall(r"^\s*" + type_name + r"\s+(\w+)\s*;", source, re.M):
            line = re.compile(r"^(\s*" + variable + r"\s*<?=\s*)([^;]*\?[^;]*);", re.M)
            count = len(line.findall(source))
            if count:
                source = line.sub(lambda m: m.group(1) + type_name + "'(" + m.group(2) + ");", source)
                notes.append(f"{count} conditional assignments to {variable} cast to {type_name}")
    return source, notes


def output_nets(source):
    # An output port declared as a variable cannot meet a pad's inout
    count = len(re.findall(r"^(\s*)output logic\b", source, re.M))
    source = re.sub(r"^(\s*)output logic\b", r"\1output wire logic", source, flags=re.M)
    return source, [f"{count} output ports declared as nets for the pads' inout"] if count else []


def icarus_copy(source_path, target_path, is_top):
    with open(source_path) as handle:
        source = handle.read()
    notes = []
    for rewrite in (unpacked_parameters, enum_conditionals):
        source, added = rewrite(source)
        notes += added
    if is_top:
        source, added = output_nets(source)
        notes += added
    with open(target_path, "w") as handle:
        handle.write(source)
    return notes


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the chip RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "xprop"))
    parser.add_argument("--patch", help="patch applied to the bench's copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    # Pristine copy of the RTL, then the test patch, then the rewrites
    pristine = os.path.join(args.build, "pristine")
    copy = os.path.join(args.build, "rtl")
    for folder in (pristine, copy):
        shutil.rmtree(folder, ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(pristine, name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(pristine, name))
    if args.patch:
        subprocess.run(["patch", "-p1", "-s", "-d", pristine, "-i", os.path.abspath(args.patch)], check=True)
        print(f"xprop: applied {os.path.relpath(os.path.abspath(args.patch), ROOT)}")

    files = []
    top_file = f"rtl/{design['top']}.sv"
    for name in design["files"]:
        target = os.path.join(copy, os.path.basename(name))
        os.makedirs(copy, exist_ok=True)
        for note in icarus_copy(os.path.join(pristine, name), target, name == top_file):
            print(f"xprop: icarus workaround in {name}: {note}")
        files.append(target)

    # Compile and run
    image = os.path.join(args.build, "xprop.vvp")
    compile_log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", image, BENCH] + files + kit_models()
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()]
        print("\n".join(errors[:20]))
        print(f"xprop: compile failed, see {compile_log}")
        return 2

    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("xprop:")]
    print("\n".join(lines))
    verdicts = [line for line in lines if line in ("xprop: PASS",) or line.startswith("xprop: FAIL")]
    if not verdicts:
        print("xprop: the bench gave no verdict")
        return 2

    failed = verdicts[-1].startswith("xprop: FAIL")
    if args.expect_fail:
        print("xprop: failure expected and seen" if failed else "xprop: failure expected but the check passed")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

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

# Icarus 13 rejects five constructs that Verilator and Yosys accept.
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


def outside_comments(source, rewrite):
    # Applies rewrite to the code between comments
    parts = re.split(r"(//[^\n]*|/\*.*?\*/)", source, flags=re.S)
    return "".join(part if index % 2 else rewrite(part) for index, part in enumerate(parts))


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
        source = outside_comments(source, lambda code: replace_indexing(code, name))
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


def parse_selects(source, position):
    # Bracketed selects that start at position: a list of (text, end)
    selects = []
    while position < len(source) and source[position] == "[":
        depth, end = 1, position + 1
        while depth:
            depth += {"[": 1, "]": -1}.get(source[end], 0)
            end += 1
        selects.append(source[position + 1:end - 1])
        position = end
    return selects, position


def flat_select(selects, sizes):
    # Indices into the outer dimensions and a last index, range or indexed
    # part-select, as one indexed part-select of the flat vector
    strides = []
    for dimension in range(len(sizes)):
        strides.append("*".join(f"({size})" for size in sizes[dimension + 1:]) or "1")
    base, width = [], None
    for dimension, select in enumerate(selects):
        stride = strides[dimension]
        last = dimension == len(selects) - 1
        ranged = re.fullmatch(r"(.+?)\s*(\+:|:)\s*(.+)", select)
        if ranged and not last:
            return None
        if ranged and ranged.group(2) == ":":
            high, low = ranged.group(1), ranged.group(3)
            base.append(f"({low})*{stride}")
            width = f"(({high})-({low})+1)*{stride}"
        elif ranged:
            base.append(f"({ranged.group(1)})*{stride}")
            width = f"({ranged.group(3)})*{stride}"
        else:
            base.append(f"({select})*{stride}")
            width = stride
    return f"[{' + '.join(base)} +: {width}]"


def packed_arrays(source):
    # Icarus 13 fails on a local array of two or more packed dimensions when
    # it is indexed by a loop variable and then selected again. Such arrays
    # become one flat vector and their selects indexed part-selects.
    declaration = re.compile(r"^(\s*logic\s*)((?:\[[^\]]+:\s*0\s*\]\s*){2,})(\w+)\s*;", re.M)
    notes = []
    arrays = {}
    for match in declaration.finditer(source):
        sizes = [f"{high.strip()}+1" for high in re.findall(r"\[([^\]]+):\s*0\s*\]", match.group(2))]
        arrays[match.group(3)] = sizes
    if not arrays:
        return source, notes

    def flatten(match):
        sizes = arrays[match.group(3)]
        total = "*".join(f"({size})" for size in sizes)
        return f"{match.group(1)}[{total}-1:0] {match.group(3)};"

    source = declaration.sub(flatten, source)
    for name, sizes in arrays.items():
        pattern = re.compile(r"(?<![\w.$])" + name + r"(?=\s*\[)")
        count = 0

        def rewrite(code):
            nonlocal count
            result, position = "", 0
            for match in pattern.finditer(code):
                if match.start() < position:
                    continue
                selects, end = parse_selects(code, match.end())
                replacement = flat_select(selects, sizes)
                if replacement is None:
                    raise SystemExit(f"xprop: cannot flatten the select {name}[{']['.join(selects)}]")
                result += code[position:match.start()] + name + replacement
                position = end
                count += 1
            return result + code[position:]

        source = outside_comments(source, rewrite)
        notes.append(f"packed array {name} flattened, {count} selects rewritten")
    return source, notes


def concurrent_assertions(source):
    # Icarus 13 cannot parse assert property. The assertions check the RTL
    # in the testbench's runs and drive nothing, so the copy leaves them out:
    # each labelled statement is removed up to its closing semicolon.
    pattern = re.compile(r"^[ \t]*(?:\w+\s*:\s*)?assert\s+property\b", re.M)
    notes = []
    count = 0

    def remove(code):
        nonlocal count
        result, position = "", 0
        for match in pattern.finditer(code):
            if match.start() < position:
                continue
            depth, end, quoted = 0, match.end(), False
            while True:
                char = code[end]
                if quoted:
                    quoted = char != '"' or code[end - 1] == "\\"
                elif char == '"':
                    quoted = True
                elif char in "([{":
                    depth += 1
                elif char in ")]}":
                    depth -= 1
                elif char == ";" and depth == 0:
                    break
                end += 1
            result += code[position:match.start()]
            position = end + 1
            count += 1
        return result + code[position:]

    source = outside_comments(source, remove)
    if count:
        notes.append(f"{count} concurrent assertions left out")
    return source, notes


def icarus_copy(source_path, target_path, is_top):
    with open(source_path) as handle:
        source = handle.read()
    notes = []
    for rewrite in (concurrent_assertions, unpacked_parameters, enum_conditionals, packed_arrays):
        source, added = rewrite(source)
        notes += added
    if is_top:
        source, added = output_nets(source)
        notes += added
    with open(target_path, "w") as handle:
        handle.write(source)
    return notes


# ============================================================================
# Equivalence of the rewritten copies
# ============================================================================

# Each rewritten module is proven equal to its original by Yosys, with the
# kit's cells and SRAM as Liberty black boxes. The top is left out: its only
# rewrite changes the kind of its output ports.

def prove(build, design, rewritten):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    liberty = " ".join([
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ])
    originals = [os.path.join(ROOT, name) for name in design["files"] if name != f"rtl/{design['top']}.sv"]
    failed = []
    for name, copy in rewritten.items():
        module = os.path.splitext(os.path.basename(name))[0]
        gate = [copy if path == os.path.join(ROOT, name) else path for path in originals]
        script = "; ".join([
            f"read_liberty -lib {liberty}",
            f"read_slang {' '.join(originals)} --top {module} --ignore-assertions",
            f"hierarchy -top {module}", "flatten", f"rename {module} gold", "design -stash gold",
            f"read_liberty -lib {liberty}",
            f"read_slang {' '.join(gate)} --top {module} --ignore-assertions",
            f"hierarchy -top {module}", "flatten", f"rename {module} gate", "design -stash gate",
            "design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
            "proc", "memory", "opt_clean", "async2sync",
            "equiv_make gold gate equiv", "hierarchy -top equiv",
            "equiv_simple -seq 2", "equiv_induct", "equiv_status -assert",
        ])
        log = os.path.join(build, f"prove_{module}.log")
        result = subprocess.run(["yosys", "-l", log, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            failed.append(module)
        print(f"xprop: rewritten {module} {'differs from' if result.returncode else 'proven equal to'} the RTL")
    return failed


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the chip RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "xprop"))
    parser.add_argument("--patch", help="patch applied to the bench's copy of the RTL")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--prove", action="store_true", help="prove the rewritten modules equal to the RTL")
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
    rewritten = {}
    top_file = f"rtl/{design['top']}.sv"
    for name in design["files"]:
        target = os.path.join(copy, os.path.basename(name))
        os.makedirs(copy, exist_ok=True)
        notes = icarus_copy(os.path.join(pristine, name), target, name == top_file)
        for note in notes:
            print(f"xprop: icarus workaround in {name}: {note}")
        if notes and name != top_file:
            rewritten[name] = target
        files.append(target)
    if args.prove and not args.patch and prove(args.build, design, rewritten):
        print("xprop: FAIL, a rewrite for Icarus changed the logic")
        return 1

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

# ============================================================================
# sram_read_late_macro.py : one SRAM clocked below its read registers
# ============================================================================

# Run as: openroad -python -no_init -no_splash -exit sram_read_late_macro.py DATABASE COPY
# The buffer that drives A_CLK of the first macro, by name, is moved to take
# its clock from the net that clocks the read register of the macro's lowest
# DOUT bit, and the copy is written. When SRAM_PARASITICS names SPEF files
# and SRAM_PARASITICS_OUT a folder, each file is written there with the same
# move, the buffer's input joined to the register's clock pin by 10 ohm.

import os
import re
import sys
from pathlib import Path

import odb

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CLOCK_PIN = "CLK"
JOIN_OHM = 10.0


def fail(text):
    raise SystemExit(f"late macro: {text}")


def plain(name):
    return name.replace("\\", "")


def bit(iterm):
    return int(iterm.getMTerm().getName().split("[")[1].rstrip("]"))


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def move_buffer(block):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == MASTER),
                    key=lambda inst: inst.getName())
    if not macros:
        fail(f"no {MASTER}")
    macro = macros[0]

    # Driver of A_CLK
    clock = macro.findITerm("A_CLK")
    net = clock.getNet() if clock else None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1:
        fail(f"A_CLK of {macro.getName()} has {len(drivers)} drivers")
    buffer = drivers[0].getInst()
    inputs = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    if len(inputs) != 1:
        fail(f"{buffer.getName()} has {len(inputs)} connected inputs")
    source = inputs[0]

    # Clock net of the lowest DOUT bit's read register
    douts = sorted((iterm for iterm in macro.getITerms() if iterm.getMTerm().getName().startswith("A_DOUT")), key=bit)
    register = None
    for dout in douts:
        loads = [iterm for iterm in dout.getNet().getITerms() if iterm.getMTerm().getName() == "D"] if dout.getNet() else []
        if len(loads) == 1:
            register = loads[0].getInst()
            break
    if register is None:
        fail(f"no DOUT pin of {macro.getName()} drives a D pin")
    register_clock = register.findITerm(CLOCK_PIN)
    if register_clock is None or register_clock.getNet() is None:
        fail(f"{register.getName()} has no {CLOCK_PIN} net")

    before = source.getNet()
    after = register_clock.getNet()
    source.disconnect()
    source.connect(after)
    return {"macro": macro.getName(), "buffer": buffer.getName(), "master": buffer.getMaster().getName(),
            "pin": source.getMTerm().getName(), "before": before.getName(), "after": after.getName(),
            "register": register.getName()}


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# SPEF names by their plain form, from the file's name map
def name_map(lines):
    names, inside = {}, False
    for line in lines:
        if line == "*NAME_MAP":
            inside = True
            continue
        if inside:
            found = re.match(r"^(\*\d+) (\S+)$", line)
            if found:
                names[plain(found.group(2))] = found.group(1)
            elif line.strip():
                break
    return names


def section(lines, net):
    start = next((at for at, line in enumerate(lines) if line.startswith(f"*D_NET {net} ")), None)
    if start is None:
        fail(f"no *D_NET {net}")
    end = next(at for at in range(start, len(lines)) if lines[at] == "*END")
    return start, end


def move_in_spef(source, target, move):
    lines = source.read_text().split("\n")
    names = name_map(lines)
    for key in ("buffer", "before", "after", "register"):
        if plain(move[key]) not in names:
            fail(f"{move[key]} is not in the name map of {source}")
    node = f"{names[plain(move['buffer'])]}:{move['pin']}"
    joined = f"{names[plain(move['register'])]}:{CLOCK_PIN}"
    before = names[plain(move["before"])]
    after = names[plain(move["after"])]

    # The pin leaves its net, its node staying there as an internal one
    start, end = section(lines, before)
    conn = [at for at in range(start, end) if lines[at].startswith(f"*I {node} ")]
    if len(conn) != 1:
        fail(f"{node} is not a pin of {before} in {source}")
    del lines[conn[0]]
    used = [int(index) for line in lines[start:end - 1] for index in re.findall(rf"{re.escape(before)}:(\d+)", line)]
    internal = f"{before}:{max(used, default=0) + 1}"
    pattern = re.compile(rf"(?<=\s){re.escape(node)}(?=\s|$)")
    lines = [pattern.sub(internal, line) if node in line else line for line in lines]

    # and joins the register's clock net
    start, end = section(lines, after)
    if not any(re.search(rf"\s{re.escape(joined)}(\s|$)", line) for line in lines[start:end]):
        fail(f"{joined} is not a node of {after} in {source}")
    resistors = next(at for at in range(start, end) if lines[at] == "*RES")
    count = end - resistors - 1
    lines.insert(end, f"{count + 1} {joined} {node} {JOIN_OHM}")
    conn = next(at for at in range(start, end) if lines[at] == "*CONN")
    lines.insert(conn + 1, f"*I {node} I *D {move['master']}")
    target.write_text("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python sram_read_late_macro.py DATABASE COPY")
    source, copy = sys.argv[1:]

    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        fail(f"cannot read {source}")
    move = move_buffer(db.getChip().getBlock())
    odb.write_db(db, copy)

    files = os.environ.get("SRAM_PARASITICS", "").split()
    if files:
        folder = Path(os.environ["SRAM_PARASITICS_OUT"])
        folder.mkdir(parents=True, exist_ok=True)
        for file in files:
            move_in_spef(Path(file), folder / Path(file).name, move)
    print(f"late macro: {move['macro']} {move['buffer']} {move['before']} {move['after']}")


main()

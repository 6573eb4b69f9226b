# ============================================================================
# selfcheck.py : model checks, each also shown failing on a fault
# ============================================================================

import math
import sys
import time

import numpy as np

from . import cases, nco
from .capture import Capture
from .codes import DitherLfsr, dither_step, mseq_chips, references
from .constants import (BINS, DITHER_PERIOD, DITHER_SEED, HYPOTHESES, MSEQ_SEED,
                        NCO_FREQ, NCO_LOAD, REF_SAMPLES, STEPS, WINDOW_MAX,
                        scale_offset, step_from_offset)
from .correlator import lane_error, magnitude, run_passes
from .memory import MapMemory, map_index, template_location, window_location
from .resampler import coefficient_rows, interpolate_one
# Apart from the constants above, whose lines the late change's patch edits
from .constants import package_lanes

# ----------------------------------------------------------------------------
# Constants and generators
# ----------------------------------------------------------------------------


def check_steps(steps=STEPS):
    expected = tuple(step_from_offset(scale_offset(h)) for h in range(HYPOTHESES))
    return tuple(steps) == expected, f"step table {tuple(steps)}"


def check_mseq(seed=MSEQ_SEED):
    chips = mseq_chips(seed, 2 * 127)
    periodic = np.array_equal(chips[:127], chips[127:])
    ones = int((chips[:127] > 0).sum())
    shifts = [int(np.dot(chips[:127], np.roll(chips[:127], s))) for s in range(1, 127)]
    ok = periodic and ones == 64 and set(shifts) == {-1} and chips[0] == 1
    return ok, f"seed {seed:#04x}: {ones} of 127 chips +1, periodic sidelobes {sorted(set(shifts))}"


def check_dither(step=dither_step, seed=DITHER_SEED):
    state = step(seed)
    period = 1
    while state != seed and period <= DITHER_PERIOD:
        state = step(state)
        period += 1
    return period == DITHER_PERIOD, f"period {period}"


def check_coefficients(rows=None):
    rows = coefficient_rows() if rows is None else rows
    sums = {sum(row) for row in rows}
    worst = 0
    for mu, row in enumerate(rows):
        for q in range(1, 8):
            ramp = [64 * (q - 1 + tap) for tap in range(4)]
            value = (sum(c * x for c, x in zip(row, ramp)) + 128) >> 8
            worst = max(worst, abs(value - (64 * q + 4 * mu)))
    ok = sums == {256} and tuple(rows[0]) == (0, 256, 0, 0) and worst <= 1
    return ok, f"row sums {sorted(sums)}, ramp error {worst} LSB"


def check_window_map(macros=3):
    q = np.arange(-1, WINDOW_MAX + 1)
    first = np.clip(q - 1, 0, WINDOW_MAX - 1)
    last = np.clip(q + 2, 0, WINDOW_MAX - 1)
    macro_a, address_a, _ = window_location(first, macros)
    macro_b, address_b, _ = window_location(last, macros)
    words = last // 4 - first // 4
    split = words == 1
    ok = (words.max() <= 1 and np.all(macro_a[split] != macro_b[split])
          and address_a.max() < 512 and address_b.max() < 512)
    n = np.arange(WINDOW_MAX)
    for location in (window_location(n, macros), template_location(n)):
        flat = (location[0] * 512 + location[1]) * 4 + location[2]
        ok = ok and len(np.unique(flat)) == WINDOW_MAX
    rows, bins = np.divmod(np.arange(8 * BINS), BINS)
    ok = ok and np.array_equal(map_index(rows, bins), np.arange(8 * BINS))
    return bool(ok), (f"{macros} window macros, spans over two words {int(split.sum())}, "
                      f"same macro {int((macro_a[split] == macro_b[split]).sum())}")


def check_nco(freq=NCO_FREQ, load=NCO_LOAD):
    clock = nco.ping_clock(8, freq, load)
    edges, high, low = nco.ping_ticks(6144, freq, load)
    spacing = set(np.diff(edges).tolist())
    ok = (clock[0] == 1 and edges[0] == 0 and spacing <= {117, 118}
          and set(high.tolist()) <= {58, 59} and set(low.tolist()) <= {58, 59})
    return ok, (f"tick spacing {sorted(spacing)}, high {sorted(set(high.tolist()))}, "
                f"low {sorted(set(low.tolist()))}, tick 6143 at edge {edges[-1]}")

# ----------------------------------------------------------------------------
# R3: pass count and bin coverage
# ----------------------------------------------------------------------------


def reference_magnitude(window, length, row, bin_index, lanes, mag_shift):
    """One map cell from the definitions, one sample at a time."""
    lane = bin_index % lanes
    first_lag = bin_index - lane
    step = STEPS[row]
    ref_i, ref_q = references()
    i_sum = q_sum = 0
    for j in range(REF_SAMPLES):
        position = (4 * first_lag * 65536 - 2 * (lanes - 1) * (step - 65536)
                    + (4 * lane + j) * step)
        y = interpolate_one(window, length, position)
        i_sum += int(ref_i[j]) * y
        q_sum += int(ref_q[j]) * y
    return int(magnitude(np.array(i_sum), np.array(q_sum), mag_shift))


def check_r3(lanes, passes=None, bin_limit=True):
    rng = np.random.default_rng(3)
    window = rng.integers(-3000, 3000, WINDOW_MAX)
    memory = MapMemory()
    count = run_passes(window, WINDOW_MAX, BINS, lanes, 4, memory,
                       passes=passes, bin_limit=bin_limit)
    writes = memory.write_counts().reshape(8, BINS)
    once = bool(np.all(writes == 1))
    highest = memory.highest_lag()
    rows = memory.rows()
    wrong = [(r, b) for r in range(HYPOTHESES) for b in range(1020, 1024)
             if rows[r, b] != reference_magnitude(window, WINDOW_MAX, r, b, lanes, 4)]
    ok = (count == math.ceil(BINS / lanes) and once and highest < BINS and not wrong)
    missing = np.flatnonzero(writes.min(axis=0) == 0)
    doubled = np.flatnonzero(writes.max(axis=0) > 1)
    return ok, (f"{count} passes per row, highest lag {highest}, "
                f"unwritten bins {_span(missing)}, written twice {_span(doubled)}, "
                f"cells 1020..1023 wrong {len(wrong)} of 32")


def _span(values):
    if len(values) == 0:
        return "none"
    return f"{values[0]}..{values[-1]} ({len(values)})"

# ----------------------------------------------------------------------------
# R10: lag drift across a pass
# ----------------------------------------------------------------------------


def drift(lanes, centre=2):
    return max(np.abs(lane_error(h, lanes, centre=centre)).max()
               for h in range(HYPOTHESES))


def check_r10(lanes=32, centre=2, bound=0.9):
    worst = drift(lanes, centre)
    per_hyp = [np.abs(lane_error(h, lanes, centre=centre)).max() for h in range(HYPOTHESES)]
    return worst <= bound, (f"{lanes} lanes: worst {worst:.4f} samples, by hypothesis "
                            + " ".join(f"{e:.3f}" for e in per_hyp))

# ----------------------------------------------------------------------------
# R6: fixed reflection under the dithered template
# ----------------------------------------------------------------------------


def reflection_residue(pings, dither_bits=None, shift_k=8, code=2058, length=16):
    capture = Capture(DitherLfsr())
    codes_in = np.full(length, code)
    overrange = np.zeros(length, dtype=np.int64)
    history = []
    for _ in range(pings):
        window = capture.ping(codes_in, overrange, True, shift_k, dither_bits)
        history.append(int(np.abs(window).max()))
    return history


def check_r6(pings=2000, dither_bits=None):
    with_dither = reflection_residue(pings, dither_bits)
    without = reflection_residue(pings, 0)
    removed_at = next((p for p, worst in enumerate(with_dither) if worst <= 16), None)
    ok = with_dither[-1] <= 16 and without[-1] == 160
    return ok, (f"start 160, after {pings} pings {with_dither[-1]} with the dither, "
                f"{without[-1]} without; first within 16 at ping {removed_at}, "
                f"ping 699 worst {with_dither[699]}")

# ----------------------------------------------------------------------------
# R2: short ping after a long ping with a far echo
# ----------------------------------------------------------------------------


def check_r2(lanes=32, faults=None):
    case = cases.make("short")
    results = cases.run(case, lanes, faults=faults)
    far = case.targets[0]
    long_ping, short_ping = results[0], results[1]
    seen_far = any(r == far.hyp and abs(b - far.bin) <= 1
                   for r, b, _ in long_ping.detections.entries)
    above = [(r, b) for r, b, _ in short_ping.detections.entries if b >= 255]
    ok = (seen_far and short_ping.n_bins == 255 and not above
          and short_ping.detections.kept > 0)
    return ok, (f"long ping far echo detected {seen_far}, short ping n_bins "
                f"{short_ping.n_bins}, detections above it {above or 'none'}")

# ----------------------------------------------------------------------------
# Targets of the workload
# ----------------------------------------------------------------------------


def check_targets(lanes=32, steps=STEPS):
    case = cases.make("workload")
    start = time.time()
    results = cases.run(case, lanes, steps=steps)
    seconds = (time.time() - start) / case.pings
    ok = True
    found = []
    for ping, result in results.items():
        entries = result.detections.entries
        for target in case.targets:
            cells = {(r, b): m for r, b, m in entries}
            peak = cells.get((target.hyp, target.bin_at(ping)))
            ok = ok and peak is not None
            found.append(peak)
        expected = {(t.hyp, t.bin_at(ping) + d) for t in case.targets for d in (-1, 0, 1)}
        ok = ok and {(r, b) for r, b, _ in entries} <= expected
    return ok, f"target peaks {found}, {seconds:.2f} s per ping"

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------


def main():
    bad_steps = tuple(reversed(STEPS))
    runs = [
        ("time scale table", check_steps, {}, True),
        ("time scale table, h = 0 entry off by one", check_steps,
         {"steps": (64619,) + STEPS[1:]}, False),
        ("m-sequence", check_mseq, {}, True),
        ("m-sequence from seed 0x00", check_mseq, {"seed": 0x00}, False),
        ("dither LFSR", check_dither, {}, True),
        ("dither LFSR with taps 16, 14 only", check_dither,
         {"step": lambda r: ((r << 1) & 0xFFFF) | (((r >> 15) ^ (r >> 13)) & 1)}, False),
        ("Catmull-Rom table", check_coefficients, {}, True),
        ("Catmull-Rom table with c2 and c3 swapped", check_coefficients,
         {"rows": [(c0, c1, c3, c2) for c0, c1, c2, c3 in coefficient_rows()]}, False),
        ("window organisation", check_window_map, {}, True),
        ("window organisation in one macro", check_window_map, {"macros": 1}, False),
        ("NCO ticks", check_nco, {}, True),
        ("NCO ticks with phase loaded to 0", check_nco, {"load": 0}, False),
    ]
    built = package_lanes()
    for lanes in (16, 32, 48):
        runs.append((f"R3 at {lanes} lanes", check_r3, {"lanes": lanes}, True))
    runs += [
        (f"R3 at {built} lanes, the RTL's count", check_r3, {"lanes": built}, True),
        (f"R3 at {built} lanes with floor(1024 / {built}) passes", check_r3,
         {"lanes": built, "passes": BINS // built}, False),
        ("R3 at 48 lanes with floor(1024 / 48) passes", check_r3,
         {"lanes": 48, "passes": BINS // 48}, False),
        ("R3 at 48 lanes without the bin limit", check_r3,
         {"lanes": 48, "bin_limit": False}, False),
        ("R10 at 32 lanes", check_r10, {"lanes": 32}, True),
        ("R10 at 32 lanes without the start offset", check_r10,
         {"lanes": 32, "centre": 0}, False),
        (f"R10 at {built} lanes, the RTL's count", check_r10, {"lanes": built}, True),
        (f"R10 at {built} lanes without the start offset", check_r10,
         {"lanes": built, "centre": 0}, False),
        ("R6 fixed 10 LSB reflection, k = 8", check_r6, {}, True),
        ("R6 with the dither cut to k - 4 bits", check_r6, {"dither_bits": 4}, False),
        ("R2 short ping after a far echo", check_r2, {}, True),
        ("R2 with all bins and no read guard", check_r2,
         {"faults": {1: {"n_bins": BINS, "read_limit": WINDOW_MAX}}}, False),
        ("workload targets", check_targets, {}, True),
        ("workload targets with the step table reversed", check_targets,
         {"steps": bad_steps}, False),
    ]

    passed = failed = 0
    for label, function, kwargs, expect in runs:
        ok, detail = function(**kwargs)
        good = bool(ok) == expect
        passed += good
        failed += not good
        verdict = "pass" if good else "FAIL"
        outcome = "holds" if ok else "rejected"
        print(f"{verdict:4}  {label}: {outcome}; {detail}")

    for lanes in sorted({16, 32, 48, built}):
        print(f"info  R10 figure at {lanes} lanes: {drift(lanes):.4f} samples")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

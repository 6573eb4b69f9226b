# ============================================================================
# nco.py : convert clock timing from the phase accumulator
# ============================================================================

import numpy as np

from .constants import CAPTURE_EDGE, NCO_FREQ, NCO_LOAD

MASK32 = 0xFFFFFFFF


def ping_clock(ticks, freq=NCO_FREQ, load=NCO_LOAD):
    """adc_clk_q per core edge, edge 0 being the tick that starts the ping.

    Edge m > 0 holds MSB(load + m * freq), because the accumulator is loaded
    on edge 0 and adc_clk_q takes the MSB of the value being loaded.
    """
    edges = int(ticks * ((1 << 32) / freq)) + 2 * ((1 << 32) // freq) + 4
    m = np.arange(edges, dtype=np.uint64)
    phase = (np.uint64(load) + m * np.uint64(freq)) & np.uint64(MASK32)
    return (phase >> np.uint64(31)).astype(np.int64)


def ping_ticks(ticks, freq=NCO_FREQ, load=NCO_LOAD):
    """Core edges of ticks 0..ticks-1 and adc_clk high and low times.

    Returns (tick_edges, high_cycles, low_cycles); high_cycles[n] and
    low_cycles[n] belong to the convert period that starts at tick n.
    """
    clock = ping_clock(ticks, freq, load)
    rises = np.flatnonzero(np.diff(clock) == 1) + 1
    falls = np.flatnonzero(np.diff(clock) == -1) + 1
    tick_edges = np.concatenate(([0], rises))[:ticks + 1]
    if len(tick_edges) < ticks + 1:
        raise ValueError("NCO word too small for the requested ticks")
    high = np.empty(ticks, dtype=np.int64)
    low = np.empty(ticks, dtype=np.int64)
    for n in range(ticks):
        fall = falls[np.searchsorted(falls, tick_edges[n] + 1)]
        high[n] = fall - tick_edges[n]
        low[n] = tick_edges[n + 1] - fall
    return tick_edges[:ticks], high, low


def capture_edges(tick_edges):
    """Edges that load the west capture register."""
    return np.asarray(tick_edges) + CAPTURE_EDGE


def free_running_edges(cycles, freq=NCO_FREQ, reset_phase=0):
    """adc_clk_q after reset with no ping, assuming the accumulator resets to 0."""
    m = np.arange(1, cycles + 1, dtype=np.uint64)
    phase = (np.uint64(reset_phase) + m * np.uint64(freq)) & np.uint64(MASK32)
    return (phase >> np.uint64(31)).astype(np.int64)


def main():
    from .codes import transmit_pins

    edges, high, low = ping_ticks(6144)
    tx_p, tx_n, tx_en = transmit_pins(1020)
    print(f"NCO word {NCO_FREQ:#010x}, phase loaded to {NCO_LOAD:#010x} at tick 0")
    print("tick   edge  capture  high  low  tx_p tx_n tx_en")
    for n in list(range(8)) + [1014, 1015, 1016, 1017]:
        print(f"{n:>4} {edges[n]:>6} {edges[n] + CAPTURE_EDGE:>8} {high[n]:>5} {low[n]:>4}"
              f"  {tx_p[n]:>4} {tx_n[n]:>4} {tx_en[n]:>5}")
    print(f"tick 6143 at edge {edges[-1]}, spacing {sorted(set(np.diff(edges).tolist()))}, "
          f"high {sorted(set(high.tolist()))}, low {sorted(set(low.tolist()))}")


if __name__ == "__main__":
    main()

# ============================================================================
# correlator.py : pass schedule, lane correlation and magnitude
# ============================================================================

import math

import numpy as np

from .codes import references
from .constants import (ACC_BITS, BINS, ECHO_SPAN, HYPOTHESES, MAG_MAX,
                        REF_SAMPLES, STEPS)
from .resampler import interpolate, stream_positions


def n_bins_of(length, span=ECHO_SPAN):
    return min(max((length - span) // 4 + 1, 0), BINS)


def passes_of(n_bins, lanes):
    return math.ceil(n_bins / lanes)


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(values, dtype=np.int64) + half) & ((1 << bits) - 1)) - half

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------


def lane_samples(stream, lanes):
    """Stream samples 4k + j for lane k, shape (..., lanes, 1016)."""
    view = np.lib.stride_tricks.sliding_window_view(stream, REF_SAMPLES, axis=-1)
    return view[..., 0:4 * lanes:4, :]


def correlate(stream, lanes):
    """(I, Q) of every lane after j = 1015, 26-bit signed."""
    ref_i, ref_q = references()
    samples = lane_samples(stream, lanes)
    return wrap(samples @ ref_i, ACC_BITS), wrap(samples @ ref_q, ACC_BITS)


def magnitude(i_sum, q_sum, mag_shift):
    a = np.abs(i_sum)
    b = np.abs(q_sum)
    larger = np.maximum(a, b)
    smaller = np.minimum(a, b)
    m = larger + (smaller >> 2) + (smaller >> 3)
    return np.minimum(m >> mag_shift, MAG_MAX)

# ----------------------------------------------------------------------------
# Passes of one ping
# ----------------------------------------------------------------------------


def run_passes(window, length, n_bins, lanes, mag_shift, map_memory,
               steps=STEPS, passes=None, centre=2, read_limit=None,
               bin_limit=True):
    """Every pass of one ping, written to map_memory through its addressing.

    The keyword arguments after steps default to the specified behaviour and
    exist so that the self-check can show each check failing on a fault.
    Returns the number of passes per hypothesis.
    """
    count = passes_of(n_bins, lanes) if passes is None else passes
    if count == 0:
        return 0
    first_lags = np.arange(count) * lanes
    lane_bins = (first_lags[:, None] + np.arange(lanes)).ravel()
    written = lane_bins < n_bins if bin_limit else np.ones_like(lane_bins, bool)

    for hyp in range(HYPOTHESES):
        positions = stream_positions(hyp, first_lags, lanes, steps, centre)
        stream = interpolate(window, length, positions, read_limit)
        i_sum, q_sum = correlate(stream, lanes)
        values = magnitude(i_sum, q_sum, mag_shift).ravel()
        map_memory.write(np.full(written.sum(), hyp), lane_bins[written],
                         values[written])
    return count


def lane_error(hyp, lanes, steps=STEPS, centre=2):
    """Lag error in samples of lanes 0..LANES-1, (pos of j = 0) - 4 * bin."""
    k = np.arange(lanes)
    positions = stream_positions(hyp, [0], lanes, steps, centre)[0, 4 * k]
    return positions / 65536.0 - 4 * k

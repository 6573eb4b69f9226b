# ============================================================================
# resampler.py : Catmull-Rom resampler and pass stream positions
# ============================================================================

import functools
from fractions import Fraction
import math

import numpy as np

from .capture import saturate
from .constants import REF_SAMPLES, STEPS, UNITY

PHASES = 16

# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------


def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


@functools.lru_cache(maxsize=None)
def coefficient_rows():
    """(c0, c1, c2, c3) for mu = 0..15, 1.0 = 256, exact rational rounding."""
    rows = []
    for mu in range(PHASES):
        t = Fraction(mu, PHASES)
        c0 = _round_half_up(128 * (-t ** 3 + 2 * t ** 2 - t))
        c2 = _round_half_up(128 * (-3 * t ** 3 + 4 * t ** 2 + t))
        c3 = _round_half_up(128 * (t ** 3 - t ** 2))
        c1 = 256 - c0 - c2 - c3
        rows.append((c0, c1, c2, c3))
    return tuple(rows)


def coefficients():
    return np.array(coefficient_rows(), dtype=np.int64)

# ----------------------------------------------------------------------------
# Stream positions
# ----------------------------------------------------------------------------


def stream_length(lanes):
    return REF_SAMPLES + 4 * (lanes - 1)


def stream_positions(hyp, first_lags, lanes, steps=STEPS, centre=2):
    """pos_i in 2^-16 samples for every pass in first_lags, shape (passes, S).

    centre is the factor of the start offset, 2 * (LANES - 1) * (step - 1);
    only the self-check passes another value.
    """
    step = steps[hyp]
    first = np.asarray(first_lags, dtype=np.int64).reshape(-1, 1)
    i = np.arange(stream_length(lanes), dtype=np.int64)
    return 4 * first * UNITY - centre * (lanes - 1) * (step - UNITY) + i * step

# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------


def interpolate(window, length, positions, read_limit=None):
    """y = saturate16((sum c * x + 128) >>> 8) at each position.

    Taps outside 0..length-1 read as 0. read_limit replaces length as that
    bound, which only the self-check uses to model a missing guard.
    """
    limit = length if read_limit is None else read_limit
    positions = np.asarray(positions, dtype=np.int64)
    q = positions >> 16
    mu = (positions >> 12) & (PHASES - 1)
    index = q[..., None] + np.arange(-1, 3)
    inside = (index >= 0) & (index < limit)
    taps = np.where(inside, window[np.clip(index, 0, len(window) - 1)], 0)
    total = (coefficients()[mu] * taps).sum(axis=-1)
    return saturate((total + 128) >> 8, 16)


def interpolate_one(window, length, position):
    """Scalar form of interpolate, written out for cross-checking."""
    q = position >> 16
    mu = (position >> 12) & (PHASES - 1)
    total = 0
    for tap, coefficient in zip(range(q - 1, q + 3), coefficient_rows()[mu]):
        if 0 <= tap < length:
            total += coefficient * int(window[tap])
    return max(-32768, min(32767, (total + 128) >> 8))

# ============================================================================
# codes.py : transmit code, correlator references and dither LFSR
# ============================================================================

import functools

import numpy as np

from .constants import (CHIP_SAMPLES, CODE_CHIPS, DITHER_PERIOD, DITHER_SEED,
                        MSEQ_SEED, REF_SAMPLES)

# ----------------------------------------------------------------------------
# m-sequence
# ----------------------------------------------------------------------------


def mseq_chips(seed=MSEQ_SEED, count=CODE_CHIPS):
    """Chips as +1 / -1 from the 7-bit Fibonacci LFSR."""
    state = seed
    chips = []
    for _ in range(count):
        out = (state >> 6) & 1
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) & 0x7F) | feedback
        chips.append(1 if out else -1)
    return np.array(chips, dtype=np.int64)


@functools.lru_cache(maxsize=None)
def _chips():
    return mseq_chips()


def chip_of_sample(seed=MSEQ_SEED):
    chips = _chips() if seed == MSEQ_SEED else mseq_chips(seed)
    return np.repeat(chips, CHIP_SAMPLES)[:REF_SAMPLES]

# ----------------------------------------------------------------------------
# Transmit samples and pins
# ----------------------------------------------------------------------------

CARRIER_COS = np.array([1, 0, -1, 0], dtype=np.int64)
CARRIER_SIN = np.array([0, 1, 0, -1], dtype=np.int64)


def transmit_samples(seed=MSEQ_SEED):
    """Three-level transmit sample j = 0..1015: chip times cos(pi j / 2)."""
    j = np.arange(REF_SAMPLES)
    return chip_of_sample(seed) * CARRIER_COS[j % 4]


def transmit_pins(ticks, tx_enable=True):
    """tx_p, tx_n, tx_en as loaded on tick edges 0..ticks-1."""
    samples = np.zeros(ticks, dtype=np.int64)
    enable = np.zeros(ticks, dtype=np.int64)
    if tx_enable:
        length = min(ticks, REF_SAMPLES)
        samples[:length] = transmit_samples()[:length]
        enable[:length] = 1
    tx_p = (samples > 0).astype(np.int64)
    tx_n = (samples < 0).astype(np.int64)
    return tx_p, tx_n, enable

# ----------------------------------------------------------------------------
# Correlator references
# ----------------------------------------------------------------------------


def references(seed=MSEQ_SEED):
    """I and Q references (+1, 0, -1) for ref index j = 0..1015."""
    j = np.arange(REF_SAMPLES)
    chip = chip_of_sample(seed)
    return chip * CARRIER_COS[j % 4], chip * CARRIER_SIN[j % 4]

# ----------------------------------------------------------------------------
# Dither LFSR
# ----------------------------------------------------------------------------


def dither_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


@functools.lru_cache(maxsize=None)
def dither_table(seed=DITHER_SEED):
    """State after i steps from the seed, i = 0..65534."""
    table = np.empty(DITHER_PERIOD, dtype=np.int64)
    state = seed
    for index in range(DITHER_PERIOD):
        table[index] = state
        state = dither_step(state)
    table.flags.writeable = False
    return table


class DitherLfsr:
    """Free-running dither source, one step per captured sample."""

    def __init__(self, seed=DITHER_SEED):
        self.seed = seed
        self.steps = 0

    def take(self, count):
        """States before each of the next count steps."""
        table = dither_table(self.seed)
        index = (self.steps + np.arange(count)) % DITHER_PERIOD
        self.steps += count
        return table[index]

    @property
    def state(self):
        return int(dither_table(self.seed)[self.steps % DITHER_PERIOD])

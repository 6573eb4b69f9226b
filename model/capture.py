# ============================================================================
# capture.py : background subtraction and dithered template update
# ============================================================================

import numpy as np

from .constants import TPL_INIT, WINDOW_MAX


def saturate(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def difference(codes, template):
    """D = saturate16(16 x - T)."""
    return saturate(np.asarray(codes, dtype=np.int64) * 16 - template, 16)


def template_update(codes, template, dither, shift_k, dither_bits=None):
    """T + ((X - T + d) >>> k), clamped to 16 bits unsigned.

    dither holds the LFSR states; d is their low dither_bits bits (k unless
    overridden, which only the self-check does).
    """
    bits = shift_k if dither_bits is None else dither_bits
    d = np.asarray(dither, dtype=np.int64) & ((1 << bits) - 1)
    x = np.asarray(codes, dtype=np.int64) * 16
    return np.clip(template + ((x - template + d) >> shift_k), 0, 0xFFFF)


class Capture:
    """Template memory, window memory and the dither LFSR of one device."""

    def __init__(self, lfsr):
        self.lfsr = lfsr
        self.template = np.full(WINDOW_MAX, TPL_INIT, dtype=np.int64)
        self.window = np.zeros(WINDOW_MAX, dtype=np.int64)

    def ping(self, codes, overrange, update_enable, shift_k, dither_bits=None):
        """Capture samples 0..N-1 of one ping and return D."""
        codes = np.asarray(codes, dtype=np.int64)
        overrange = np.asarray(overrange, dtype=np.int64)
        count = len(codes)
        dither = self.lfsr.take(count)

        template = self.template[:count]
        window = difference(codes, template)
        self.window[:count] = window

        if update_enable:
            updated = template_update(codes, template, dither, shift_k, dither_bits)
            keep = overrange != 0
            self.template[:count] = np.where(keep, template, updated)
        return window.copy()

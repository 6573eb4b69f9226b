# ============================================================================
# memory.py : SRAM word, macro and lane mapping
# ============================================================================

import numpy as np

ADDRESS_MASK = 0x1FF


def template_location(n):
    """(macro, address, lane) of template sample n."""
    n = np.asarray(n)
    return n // 2048, (n % 2048) // 4, n % 4


def window_location(n, macros=3):
    """(macro, address, lane) of window sample n, words interleaved by 3."""
    n = np.asarray(n)
    word = n // 4
    return word % macros, word // macros, n % 4


def map_location(row, bin_index):
    """(macro, address, lane) of map cell; the address wraps at 9 bits."""
    row = np.asarray(row)
    bin_index = np.asarray(bin_index)
    address = ((row % 2) * 256 + bin_index // 4) & ADDRESS_MASK
    return row // 2, address, bin_index % 4


def map_index(row, bin_index):
    """Flat index into the four map macros, as the hardware addresses them."""
    macro, address, lane = map_location(row, bin_index)
    return macro * 2048 + address * 4 + lane


class MapMemory:
    """u_map0..3 as one flat array; row r, bin b < 1024 sits at r * 1024 + b."""

    def __init__(self):
        self.cells = np.zeros(8 * 1024, dtype=np.int64)
        self.writes = []
        self.lags = []

    def write(self, rows, bins, values):
        index = map_index(rows, bins)
        self.cells[index] = values
        self.writes.append(np.asarray(index).ravel())
        self.lags.append(np.asarray(bins).ravel())

    def rows(self):
        return self.cells.reshape(8, 1024)

    def clear_log(self):
        self.writes = []
        self.lags = []

    def highest_lag(self):
        return max((int(lags.max()) for lags in self.lags if lags.size), default=-1)

    def write_counts(self):
        if not self.writes:
            return np.zeros(8 * 1024, dtype=np.int64)
        return np.bincount(np.concatenate(self.writes), minlength=8 * 1024)

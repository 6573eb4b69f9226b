# ============================================================================
# cfar.py : range CFAR, Doppler local maximum and detection list
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .constants import DET_ENTRIES, GUARD_CELLS, HYPOTHESES, TRAIN_CELLS


@dataclass
class Detections:
    entries: list = field(default_factory=list)   # (row, bin, magnitude)
    total: int = 0

    @property
    def kept(self):
        return len(self.entries)

    @property
    def overflow(self):
        return self.total > DET_ENTRIES

    @property
    def count_register(self):
        return (min(self.total, 255) << 8) | self.kept


def training_sums(rows, n_bins):
    """Sum of the 8 training cells on each side, edges clamped into 0..n_bins-1."""
    b = np.arange(n_bins)[:, None]
    d = np.arange(GUARD_CELLS + 1, GUARD_CELLS + TRAIN_CELLS + 1)
    left = np.clip(b - d, 0, n_bins - 1)
    right = np.clip(b + d, 0, n_bins - 1)
    return rows[:, left].sum(axis=-1) + rows[:, right].sum(axis=-1)


def detect(map_rows, n_bins, alpha, minimum):
    """Detections of one CFAR pass over rows 0..7, bins 0..n_bins-1."""
    if n_bins == 0:
        return Detections()
    cells = np.asarray(map_rows, dtype=np.int64)[:HYPOTHESES, :n_bins]
    sums = training_sums(cells, n_bins)

    hit = (cells * 256 > alpha * sums) & (cells > minimum)
    above_lower = np.ones_like(hit)
    above_lower[1:] = cells[1:] > cells[:-1]
    above_upper = np.ones_like(hit)
    above_upper[:-1] = cells[:-1] >= cells[1:]
    hit &= above_lower & above_upper

    rows, bins = np.nonzero(hit)
    entries = [(int(r), int(b), int(cells[r, b]))
               for r, b in zip(rows[:DET_ENTRIES], bins[:DET_ENTRIES])]
    return Detections(entries, min(len(rows), 255))

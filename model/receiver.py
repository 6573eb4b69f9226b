# ============================================================================
# receiver.py : ping sequence of one device from reset
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import cfar, host
from .capture import Capture
from .codes import DitherLfsr
from .constants import (LANES_DEFAULT, RESET_CFAR_ALPHA, RESET_CFAR_MIN,
                        RESET_MAG_SHIFT, RESET_TPL_SHIFT, RESET_WIN_LEN, STEPS,
                        WINDOW_MAX, WINDOW_MIN)
from .correlator import n_bins_of, run_passes
from .memory import MapMemory


def latch_win_len(value):
    """WIN_LEN as taken at START: 13 bits, clamped to 16..6144, multiple of 4."""
    value = min(max(value & 0x1FFF, WINDOW_MIN), WINDOW_MAX)
    return value & ~3


@dataclass(frozen=True)
class PingConfig:
    win_len:       int  = RESET_WIN_LEN
    tpl_shift:     int  = RESET_TPL_SHIFT
    tx_en:         bool = True
    mon_en:        bool = False
    map_en:        bool = False
    tpl_update_en: bool = True
    mag_shift:     int  = RESET_MAG_SHIFT
    cfar_alpha:    int  = RESET_CFAR_ALPHA
    cfar_min:      int  = RESET_CFAR_MIN

    @property
    def length(self):
        return latch_win_len(self.win_len)

    @property
    def shift_k(self):
        return (self.tpl_shift & 7) + 1


@dataclass
class PingResult:
    window:     np.ndarray
    n_bins:     int
    map_rows:   np.ndarray
    detections: cfar.Detections
    overrange:  bool
    frames:     list = field(default_factory=list)

    def map_words(self):
        """map_P.hex contents: bins at or above n_bins read 0."""
        words = self.map_rows.copy()
        words[:, self.n_bins:] = 0
        return words.ravel()


class Receiver:
    """Device state from reset: template, window, map, dither LFSR."""

    def __init__(self, lanes=LANES_DEFAULT, steps=STEPS):
        self.lanes = lanes
        self.steps = steps
        self.capture = Capture(DitherLfsr())
        self.map = MapMemory()
        self.pings = 0

    def ping(self, config, codes, overrange=None, faults=None):
        """Run one ping on ADC samples 0..N-1 (codes and overrange bits).

        faults is a dict of run_passes keyword overrides plus optional
        n_bins, dither_bits, used only by the self-check.
        """
        faults = dict(faults or {})
        length = config.length
        codes = np.asarray(codes, dtype=np.int64)[:length]
        overrange = (np.zeros(length, dtype=np.int64) if overrange is None
                     else np.asarray(overrange, dtype=np.int64)[:length])
        if len(codes) != length:
            raise ValueError(f"ping needs {length} samples, got {len(codes)}")

        window = self.capture.ping(codes, overrange, config.tpl_update_en,
                                   config.shift_k, faults.pop("dither_bits", None))

        n_bins = faults.pop("n_bins", n_bins_of(length))
        self.map.clear_log()
        run_passes(self.capture.window, length, n_bins, self.lanes,
                   config.mag_shift, self.map, self.steps, **faults)
        rows = self.map.rows().copy()
        detections = cfar.detect(rows, n_bins, config.cfar_alpha, config.cfar_min)
        self.pings += 1

        result = PingResult(window, n_bins, rows, detections,
                            bool(overrange.any()))
        result.frames = self.frames(config, result)
        return result

    @staticmethod
    def frames(config, result):
        """Frames of one ping in send order, monitor frames first."""
        frames = []
        if config.mon_en:
            frames += [host.monitor_frame(n, d) for n, d in enumerate(result.window)]
        frames.append(host.detection_frame(result.detections))
        # A ping with no bins still sends the eight row headers
        if config.map_en:
            frames += [host.map_row_frame(r, result.map_rows[r], result.n_bins)
                       for r in range(8)]
        return frames

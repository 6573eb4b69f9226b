# ============================================================================
# scene.py : ADC input scenes for the testbench cases
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .codes import transmit_samples
from .constants import REF_SAMPLES

# ----------------------------------------------------------------------------
# Band limit
# ----------------------------------------------------------------------------

CUTOFF     = 0.40     # cycles per sample
HALF_TAPS  = 8


def band_limit(u):
    """Hann-windowed sinc low-pass evaluated at offsets u (samples)."""
    u = np.asarray(u, dtype=np.float64)
    window = np.where(np.abs(u) < HALF_TAPS,
                      0.5 + 0.5 * np.cos(np.pi * u / HALF_TAPS), 0.0)
    return 2 * CUTOFF * np.sinc(2 * CUTOFF * u) * window


def transmit_waveform(u):
    """Band-limited transmit signal at continuous times u (samples)."""
    u = np.asarray(u, dtype=np.float64)
    base = np.floor(u).astype(np.int64)
    taps = base[..., None] + np.arange(-HALF_TAPS + 1, HALF_TAPS + 1)
    inside = (taps >= 0) & (taps < REF_SAMPLES)
    samples = np.where(inside, transmit_samples()[np.clip(taps, 0, REF_SAMPLES - 1)], 0)
    return (samples * band_limit(u[..., None] - taps)).sum(axis=-1)

# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Echo:
    delay:     float          # samples from tick 0 to the echo's first sample
    stretch:   float = 1.0    # 1 + a; above 1 for a receding target
    amplitude: float = 10.0   # LSB at the carrier peak


@dataclass
class Scene:
    echoes:          list = field(default_factory=list)
    ringdown:        float = 0.0      # LSB at sample 0
    ringdown_decay:  float = 100.0    # samples
    ringdown_phase:  float = 0.3      # radians
    offset:          float = 0.0      # LSB above mid-scale
    noise:           float = 0.0      # LSB rms
    seed:            int = 1


def echo_signal(echo, length):
    """One echo: the transmit waveform stretched and delayed."""
    signal = np.zeros(length)
    first = max(int(np.floor(echo.delay)) - HALF_TAPS, 0)
    last = min(int(np.ceil(echo.delay + (REF_SAMPLES + HALF_TAPS) * echo.stretch)),
               length)
    if last <= first:
        return signal
    n = np.arange(first, last)
    signal[first:last] = echo.amplitude * transmit_waveform((n - echo.delay) / echo.stretch)
    return signal


def render(scene, length, ping=0):
    """ADC codes and overrange bits of samples 0..length-1."""
    n = np.arange(length)
    signal = np.full(length, float(scene.offset))
    if scene.ringdown:
        signal += (scene.ringdown * np.exp(-n / scene.ringdown_decay)
                   * np.cos(0.5 * np.pi * n + scene.ringdown_phase))
    for echo in scene.echoes:
        signal += echo_signal(echo, length)
    if scene.noise:
        rng = np.random.default_rng([scene.seed, ping])
        signal += rng.normal(0.0, scene.noise, length)

    codes = np.floor(2048.0 + signal + 0.5).astype(np.int64)
    overrange = ((codes < 0) | (codes > 4095)).astype(np.int64)
    return np.clip(codes, 0, 4095), overrange

# ============================================================================
# constants.py : fixed numbers shared by the model units
# ============================================================================

import math
import pathlib
import re

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CODE_CHIPS    = 127
CHIP_SAMPLES  = 8
REF_SAMPLES   = 1016
WINDOW_MAX    = 6144
WINDOW_MIN    = 16
BINS          = 1024
HYPOTHESES    = 8
ECHO_SPAN     = 1032
GUARD_CELLS   = 2
TRAIN_CELLS   = 8
DET_ENTRIES   = 16

SAMPLE_BITS   = 16
ACC_BITS      = 26
MAG_MAX       = 65535
TPL_INIT      = 0x8000

LANES_DEFAULT = 32
LANES_MIN     = 16
LANES_MAX     = 48

# ----------------------------------------------------------------------------
# Time scales, 2^-16 sample units
# ----------------------------------------------------------------------------

UNITY = 1 << 16
STEPS = (64618, 64881, 65143, 65405, 65667, 65929, 66191, 66454)


def scale_offset(hyp):
    return -0.014 + 0.004 * hyp


def step_from_offset(offset):
    return math.floor(UNITY * (1.0 + offset) + 0.5)

# ----------------------------------------------------------------------------
# Generators and clocks
# ----------------------------------------------------------------------------

MSEQ_SEED     = 0x7F
DITHER_SEED   = 0xACE1
DITHER_PERIOD = 65535
NCO_FREQ      = 0x022DC0D1
NCO_LOAD      = 0x80000000
CAPTURE_EDGE  = 4

# ----------------------------------------------------------------------------
# Register reset values
# ----------------------------------------------------------------------------

RESET_WIN_LEN    = 6144
RESET_TPL_SHIFT  = 7
RESET_MAG_SHIFT  = 8
RESET_CFAR_ALPHA = 0x40
RESET_CFAR_MIN   = 0x0100


def package_lanes(root=None):
    """ECR_LANES as set in the RTL package, or the planned value."""
    root = pathlib.Path(root or pathlib.Path(__file__).resolve().parents[1])
    path = root / "rtl" / "ecr_pkg.sv"
    if not path.exists():
        return LANES_DEFAULT
    match = re.search(r"ECR_LANES\s*=\s*(\d+)", path.read_text())
    return int(match.group(1)) if match else LANES_DEFAULT

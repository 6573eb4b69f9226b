# ============================================================================
# __init__.py : bit-exact reference model of the echo receiver
# ============================================================================

import os

# Two threads at most, set before numpy loads its BLAS.
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

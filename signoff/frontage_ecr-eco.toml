# ============================================================================
# frontage_ecr-eco.toml : sign-off configuration of the late change
# ============================================================================

include  = ["signoff/frontage_ecr.limits.toml", "signoff/frontage_ecr.shared.toml",
            "build/eco/frontage_ecr/frozen_except.toml"]
name     = "frontage_ecr-eco"
design   = "design-eco.json"
patience = 4

[vars]
partition_views = "build/ecr_corr"

[files]
synth = "build/eco/frontage_ecr/synth.v"
odb   = "build/eco/frontage_ecr/eco.odb"
gds   = "build/eco/frontage_ecr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frontage_ecr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frontage_ecr_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The late change goes into the closed database as new cells in the rows'
# free sites; outline, ports, pad ring, SRAMs, partition and every existing
# cell stay where they are.
# Synthesis names the cells that the patch removes afresh in every closed
# database, so the ECO stage lists them under except in a file beside the
# ECO database (included above), from the patch's remove lines, and stops
# if the cells that it removed differ from them. They are the SPI read
# multiplexer and the host's entry index logic, which the patched synthesis
# builds anew, and they are removed, never moved.
[frozen]
start  = "build/frontage_ecr/12_eco.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "a functional ECO on the signed-off layout: outline, pad ring and macro placement are fixed by the specification's late change, and the cells that the patch replaces are removed"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1000

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# Each is planted in the patched copy under build/eco/src, and the bench must
# fail on it.
[[fault]]
patch = "tests/cases/eco_faults/upper_without_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/learn_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/current_ping_list.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/last_entry_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/count_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/narrow_reach.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/learn_reset_high.patch"
fails = "bench"

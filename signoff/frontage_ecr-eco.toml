# ============================================================================
# frontage_ecr-eco.toml : sign-off configuration of the late change
# ============================================================================

include  = ["signoff/frontage_ecr.limits.toml", "signoff/frontage_ecr.shared.toml"]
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
# Frozen layout
# ----------------------------------------------------------------------------

# The late change goes into the closed database as new cells in the rows'
# free sites; outline, ports, pad ring, SRAMs, partition and every existing
# cell stay where they are.
[frozen]
start  = "build/frontage_ecr/12_eco.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "a functional ECO on the signed-off layout: outline, pad ring and macro placement are fixed by the specification's late change"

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

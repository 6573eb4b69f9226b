# ============================================================================
# frontage_ecr-ovr.toml : sign-off configuration of the overrange change
# ============================================================================

include  = ["signoff/frontage_ecr.limits.toml", "signoff/frontage_ecr.shared.toml"]
name     = "frontage_ecr-ovr"
design   = "design-ovr.json"
patience = 4

[vars]
partition_views = "build/ecr_corr"

[files]
synth = "build/ovr/frontage_ecr/synth.v"
odb   = "build/ovr/frontage_ecr/ovr.odb"
gds   = "build/ovr/frontage_ecr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Only the read address's bound to the read holding register differs from
# the late change's functional constraints
[[mode]]
name = "func"
sdc  = ["constraints/frontage_ecr_func.sdc", "constraints/frontage_ecr_ovr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frontage_ecr_shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# A metal-only change on the late change's final database: every cell keeps
# its master and place, and the wires of TopMetal1, TopMetal2 and their vias
# (supply grid and ring) stay as they are. The one spare flop that the
# change connects joins a clock leaf of its own bank, so it is the clock
# tree's only new sink.
[frozen]
start  = "build/eco/frontage_ecr/eco.odb"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_channel_corridor_sg13g2_sdfrbpq_1_0"]
reason = "the overrange interrupt is built by metal from spare cells already placed; the spare flop that holds OVR_IRQ_EN takes its clock from the leaf beside its bank, which adds one sink to the clock tree and changes no other"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# Each is planted in the patched copy under build/ovr/src, and the bench
# must fail on it.

[[fault]]
patch = "tests/cases/ovr_faults/ovr_without_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ovr_faults/enable_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ovr_faults/no_read_back.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ovr_faults/ovr_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ovr_faults/early_read_hold.patch"
fails = "bench"

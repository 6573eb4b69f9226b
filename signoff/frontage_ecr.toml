# ============================================================================
# frontage_ecr.toml : sign-off configuration of the chip top
# ============================================================================

include  = ["signoff/frontage_ecr.limits.toml", "signoff/frontage_ecr.shared.toml"]
design   = "design.json"
patience = 4

# Timing views of the partition; an early run before its layout may point
# this at views of its synthesised netlist (-D partition_views=...)
[vars]
partition_views = "build/ecr_corr"

[files]
synth = "build/frontage_ecr/synth.v"
odb   = "build/frontage_ecr/12_eco.odb"
gds   = "build/frontage_ecr/final.gds"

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
# Faults of the clock gates
# ----------------------------------------------------------------------------

# Each is planted in a copy of the project, and the bench must fail on it.
[[fault]]
patch = "tests/cases/gate_faults/pass_clear_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_faults/map_port_without_host.patch"
fails = "bench"

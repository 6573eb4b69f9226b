# ============================================================================
# ecr_corr.toml : sign-off configuration of the correlator partition
# ============================================================================

include = "signoff/ecr_corr.limits.toml"
design  = "designs/ecr_corr.json"

[files]
synth = "build/ecr_corr/synth.v"
odb   = "build/ecr_corr/final.odb"
gds   = "build/ecr_corr/final.gds"

# ----------------------------------------------------------------------------
# Bench context
# ----------------------------------------------------------------------------

# The partition is tested where it stands, in the chip testbench, which
# needs the SRAM's model and the pads' Liberty for their models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own bench compares every lane's raw I and Q, whose signs
# the chip's magnitude cannot show.
[[extra_bench]]
top      = "ecr_corr_tb"
files    = ["tests/ecr_corr_tb.sv"]
plusargs = ["+test=random", "+test=random +seed=2", "+test=extremes", "+test=gaps", "+test=resets"]

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ecr_corr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecr_corr_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the top's floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["smp_*", "scan_in"]
modes    = ["func"]
input_ns = [0.1, 3.0]              # resampler registers across the corridor

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.1, 4.0]              # reset synchroniser and the top's reset tree

[[timing.port]]
name      = ["res_*", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 3.0]             # magnitude registers before column 4

[[timing.port]]
name     = ["rst_n", "scan_in", "scan_en", "test_mode", "smp_*"]
modes    = ["shift"]
input_ns = [0.0, 10.0]             # a quarter of the shift period

[[timing.port]]
name      = ["res_*", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["clk", "rst_n", "scan_in", "scan_en", "test_mode", "smp_*"]
driver = "sg13g2_buf_4"            # a buffer of the top's trees

[[timing.port]]
name    = ["res_*", "scan_out"]
load_ff = 50.0                     # about 250 um of route in the top

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the static test control is part of the partition's port list; no correlator logic depends on it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "chains 0 and 1 are stitched through the partition by scan insertion after placement; their ports are declared in the RTL with scan_out tied low"

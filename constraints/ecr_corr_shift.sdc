# ============================================================================
# ecr_corr_shift.sdc : correlator partition constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds test_mode only; scan_en stays free, which times the
# capture cycle as well as the shift
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Surroundings
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets, scan_clk
# ----------------------------------------------------------------------------

# A quarter of the shift period on each side, as at the chip's pins
source /opt/signoff/sdc.tcl

set scan_ref [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_ref -max 10.0 [all_inputs -no_clocks]
set_input_delay  {*}$scan_ref -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$scan_ref -max 10.0 [all_outputs]
set_output_delay {*}$scan_ref -min 0.0  [all_outputs]

# ============================================================================
# ecr_corr_func.sdc : correlator partition constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.51 [get_ports clk]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: static test control low
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Surroundings
# ----------------------------------------------------------------------------

# Outputs see about 250 um of route to the magnitude registers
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
# Port budgets, core_clk
# ----------------------------------------------------------------------------

# Budgets from the top's floorplan, counted from the mean clock arrival:
#   smp_*     resampler output registers in the channel west of column 3,
#             about 400 um through the corridor: 0.5 ns clock to output and
#             1.0 ns of buffered route, with 1.5 ns left to the top
#   rst_n     ecr_reset_sync below the north pads and the top's reset tree
#   res_*     magnitude input registers in the rows before column 4, about
#             250 um away: 0.7 ns of route and setup, 2.3 ns left to the top
#   scan_*    chain 0 neighbours in the top, held to the data budgets
source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival core_clk]

set stream_inputs  [get_ports {smp_valid smp_first smp_data[*] scan_in}]
set result_outputs [get_ports {res_valid res_data[*] scan_out}]

set_input_delay  {*}$core_ref -max 3.0 $stream_inputs
set_input_delay  {*}$core_ref -min 0.1 $stream_inputs
set_input_delay  {*}$core_ref -max 4.0 [get_ports rst_n]
set_input_delay  {*}$core_ref -min 0.1 [get_ports rst_n]
set_output_delay {*}$core_ref -max 3.0 $result_outputs
set_output_delay {*}$core_ref -min 0.0 $result_outputs

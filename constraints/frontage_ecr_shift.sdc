# ============================================================================
# frontage_ecr_shift.sdc : chip top constraints in scan shift mode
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

# Test mode moves the SPI registers onto clk and bypasses the reset
# synchroniser, so scan_clk reaches every flop. scan_en stays free, which
# times the capture cycle as well as the shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Tester
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Pins, scan_clk
# ----------------------------------------------------------------------------

# Every port sits on a pad and is timed at the pin, against the clock at its
# own pad, so the budgets take no register as their reference.
set tester_inputs [get_ports {adc_data[*] adc_ovr spi_sck spi_cs_n spi_mosi test_mode scan_en}]

set_input_delay  -clock scan_clk -max 10.0 $tester_inputs
set_input_delay  -clock scan_clk -min 0.0  $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n reaches every flop through the bypass of ecr_reset_sync, and the tester
# changes it only while clk is stopped. Its delay is bounded to a quarter of
# the shift period, as the tester's other pins, and counted to the clock's
# arrival at each flop, since the flop sees the release against its own
# clock edge. Counted so, the partition's timing view, whose constraint
# is given at its clock pin, times the reset as the flat netlist does.
set_max_delay 10.0 -from [get_ports rst_n]

# An input that changes only with the clock stopped has no hold relation
set_false_path -hold -from [get_ports rst_n]

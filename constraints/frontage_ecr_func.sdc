# ============================================================================
# frontage_ecr_func.sdc : chip top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.51  [get_ports clk]
create_clock -name spi_clk  -period 100.0 [get_ports spi_sck]

# Forwarded host bus clock, defined on its pin so that east data counts from it
create_generated_clock -name host_clk -source [get_ports clk] -master_clock core_clk \
    -divide_by 2 [get_ports host_clk]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.511 [get_clocks host_clk]
set_clock_uncertainty -setup 3.0   [get_clocks spi_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk host_clk spi_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the SPI registers run on spi_sck and the core reset passes
# through its synchroniser
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board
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
# West and south pins, core_clk
# ----------------------------------------------------------------------------

# Every port sits on a pad and is timed at the pin, against the clock at its
# own pad, so the budgets take no register as their reference.
set adc_inputs    [get_ports {adc_data[*] adc_ovr}]
set drive_outputs [get_ports {adc_clk tx_p tx_n tx_en}]

set_input_delay  -clock core_clk -max 14.0 $adc_inputs
set_input_delay  -clock core_clk -min 0.0  $adc_inputs
set_output_delay -clock core_clk -max 14.0 $drive_outputs
set_output_delay -clock core_clk -min 0.0  $drive_outputs

# The capture register loads the ADC word on the 4th core edge after the edge
# that raises adc_clk, so the converter has four cycles. The testbench holds
# each code only until half a cycle after that edge, so a later capture fails.
set_multicycle_path -setup 4 -from $adc_inputs

# Hold stays on the edge that raises adc_clk
set_multicycle_path -hold 3 -from $adc_inputs

# adc_clk, tx_p, tx_n and tx_en change at most once every 58 core cycles, so
# the converter and the pulser have four cycles to take them. A testbench
# assertion checks that each pin holds for at least 58 cycles.
set_multicycle_path -setup 4 -to $drive_outputs

# Hold stays on the launching edge
set_multicycle_path -hold 3 -to $drive_outputs

# ----------------------------------------------------------------------------
# East pins, host_clk
# ----------------------------------------------------------------------------

set host_outputs [get_ports {host_data[*] host_valid host_frame host_irq}]

set_output_delay -clock host_clk -max 7.5 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# The east output registers load only on the core edge that raises host_clk,
# and the host samples them on the next rising edge of host_clk, two core
# cycles later. A testbench assertion checks that the east outputs change only
# on that edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $host_outputs

# Hold is checked against the host_clk edge that leaves with the data
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $host_outputs

# ----------------------------------------------------------------------------
# North pins, spi_clk
# ----------------------------------------------------------------------------

set_input_delay  -clock spi_clk -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_clk -min 0.0  [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously everywhere. Its release reaches the core
# through ecr_reset_sync, and the SPI domain is idle then. The delay is bounded
# to one core cycle so that the whole core enters reset within that cycle.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_n]

# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# SPI and core crossings
# ----------------------------------------------------------------------------

# Writes and read requests cross as toggles through ecr_sync, with address and
# data held in SPI registers. The bound of one core cycle keeps the held bits
# ahead of the synchronised toggle.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks spi_clk] -to [get_clocks core_clk]

# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]

# Read data returns in a core holding register with a ready toggle through
# ecr_sync. The same bound keeps the data ahead of the toggle.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks core_clk] -to [get_clocks spi_clk]

# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

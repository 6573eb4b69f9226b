# ============================================================================
# frontage_ecr_ovr_func.sdc : read crossing of the overrange change
# ============================================================================

# Read after frontage_ecr_func.sdc, in functional mode only.

# ----------------------------------------------------------------------------
# SPI read address to read holding register
# ----------------------------------------------------------------------------

# read_addr and read_toggle leave on the same spi_sck edge, and read_hold
# loads on the second core edge after the first stage of u_read_sync has
# taken the toggle. read_addr therefore has two core cycles (17.02 ns), less
# the skew between that stage and read_hold and the skew between read_addr
# and read_toggle. Both skews are taken as 0.50 ns together, derates
# included. An assertion in ecr_spi, checked by every testbench run on the
# RTL, requires read_addr to be unchanged for the two core edges before each
# read_hold load. Every other crossing keeps its bound of one core cycle.
set_max_delay -ignore_clock_latency 16.52 \
    -from [get_cells {u_core.u_spi.read_addr*}] -to [get_cells {u_core.u_spi.read_hold*}]

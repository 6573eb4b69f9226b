# frontage_ecr: the chip top, from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 38000                      # twice the top level's own estimate

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; ecr_corr has 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

# Clocks

[[timing.clock]]
name           = "host_clk"        # forwarded clock, core_clk / 2
modes          = ["func"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = "spi_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports in mode func

[[timing.port]]
name      = ["host_data*", "host_valid", "host_frame", "host_irq"]
modes     = ["func"]
output_ns = [0.0, 7.5]             # to the forwarded clock at its pin

[[timing.port]]
name      = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes     = ["func"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name      = ["adc_*", "tx_*"]
modes     = ["func"]
input_ns  = [0.0, 14.0]            # timed over four core cycles
output_ns = [0.0, 14.0]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0                  # board load

# Ports in mode shift

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]            # a quarter of the shift period
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000.0

# Throughput and latency, from the bench's FIGURE lines

[[goal]]
figure = "bench_max_pass_cycles"   # one ECR_LANES-lag pass through one hypothesis
max    = 1250

[[goal]]
figure = "bench_max_detect_cycles" # window end to last detection byte
max    = 538947                    # 320,000 at 32 lanes, scaled by 32 / 19 lanes

[[goal]]
figure = "bench_max_monitor_latency"
max    = 9

# Outline at RTL freeze: 53% core utilization gives a 2,086.56 um core and a
# 2,850.12 um square die

[[goal]]
figure = "die_area_um2"
min    = 8123000
max    = 8123400

# Power at the typical corner on the workload, at every top level: 15% below
# the closed top's 79.08 mW of release 1.2

[[goal]]
figure = "power_mw"
max    = 67.0

# ecr_corr: the correlator partition, from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 18400                      # twice the partition's own count at 19 lanes

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"     # the top's TopMetal2 lands on these pins

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 403.68 x 793.80 um

[[goal]]
figure = "die_area_um2"
min    = 320400
max    = 320500

# fsi_core partition: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells; sign-off allows synthesis up to 1.5 times this
cells = 32000

# the chip takes the other 1.5% of the 3% per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5208]

[[timing.clock]]
name = "east_*"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5208]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: 52% utilization, core 1.3 tall to 1 wide (1450.56 x 1886.22 um)
[[goal]]
figure = "die_area_um2"
max = 2736100

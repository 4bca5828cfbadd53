# radome-fsi chip: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# the partition takes the other 1.5% of the 3% per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip with seal ring
[decks]
density = true

# core clock, 115.2 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

# ADC forwarded clock, 57.6 MHz, asynchronous
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5208]

# east clocks, divided by two from clk_core
[[timing.clock]]
name = "east_*"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5208]

# SPI clock, up to 20 MHz, asynchronous
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, 25 MHz on the core clock pad
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC port, SDR, against adc_clk at its pin
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 6.9]
against = "pin"

# east port, SDR, against the forwarded east_clk; 1.0 ns hold at the FPGA
[[timing.port]]
name = ["east_data*", "east_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 8.7]
against = "pin"

# board load of the east port in every mode
[[timing.port]]
name = ["east_data*", "east_valid", "east_clk"]
load_ff = 10000

# SPI mode 0: 40% of the 25 ns SCLK half-period
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
against = "pin"

# throughput: one sample per stream every 16 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 16.0

# all four distances within 24,000 cycles of sweep end
[[goal]]
figure = "bench_max_distance_cycles"
max = 24000

# resampled word latency at most 40 cycles
[[goal]]
figure = "bench_max_resample_latency_cycles"
max = 40

# and identical for every word
[[goal]]
figure = "resample_latency_spread_cycles"
value = "bench_max_resample_latency_cycles - bench_min_resample_latency_cycles"
max = 0

# one BIST run in at most 20,000 cycles
[[goal]]
figure = "bench_max_bist_cycles"
max = 20000

# die at RTL freeze: the partition's outline inside the core ring and the pad ring (2290.56 x 2728.18 um)
[[goal]]
figure = "die_area_um2"
max = 6249100

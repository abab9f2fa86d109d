# kinneret_chip: targets from the requirements (items 5, 7, 8, 9, 11 and the exit criteria)

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# Clocks, functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["fe0_clk", "fe1_clk"]
modes          = ["func"]
period_ns      = 61.09
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift mode (25 MHz on the core clock pad)
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Virtual and generated clocks
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# Front-end data: 10 ns setup, 2 ns hold at the pad against the forwarded clock
[[timing.port]]
name     = ["fe0_i", "fe0_q", "fe1_i", "fe1_q"]
modes    = ["func"]
input_ns = [2.0, 51.09]
against  = "pin"

# SPI select and MOSI: 10 ns setup, 2 ns hold against SCLK rising
[[timing.port]]
name     = ["spi_mosi", "spi_csn"]
modes    = ["func"]
input_ns = [2.0, 30.0]
against  = "pin"

# MISO valid within 15 ns of SCLK falling, sampled on the next rising edge
[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 5.0]
against   = "pin"
load_ff   = 10000

# Time-mark output: at most 12 ns from the core clock pad to the pin
[[timing.port]]
name      = ["tm_out"]
modes     = ["func"]
output_ns = [0.0, -3.49]
against   = "pin"
load_ff   = 10000

# Interrupt and error outputs: level signals that the host samples without
# a clock, given the time-mark output's 12 ns from the clock pad to the pin
[[timing.port]]
name      = ["irq", "err"]
modes     = ["func"]
output_ns = [0.0, -3.49]
against   = "pin"
load_ff   = 10000

# Every other port: board load only, no budget from the requirements
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
load_ff   = 10000

# Sustained workload: 48 channels, both front-ends, no FIFO overrun
[[goal]]
figure = "bench_channels"
min    = 48

[[goal]]
figure = "bench_overruns"
max    = 0

# Aggregate correlated sample rate: 48 channels x 16.368 Msps = 785.7 Msps
[[goal]]
figure = "bench_sustained_msps"
min    = 785.0

# Outline fixed at RTL freeze: core of 475 rows at 52.7% starting
# utilization, die 2,506.08 x 2,506.14 um with the pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max    = 6280588

# DORIS tracking receiver chip, IHP SG13G2: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this ceiling is twice that
cells = 62000

# setup at slow 1.08 V 125 C, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2 % per rail at 1.25 times the peak workload; the drop scales with the load, so 2 / 1.25
ir_drop_pct = 1.6

[timing]
# crossings and asynchronous pins are bounded by less than one core clock period
max_delay_ns = 8.0

# core clock: 120 MHz in functional and memory BIST modes, 25 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# forwarded ADC clock, 48 MHz; it still reaches the front ends in memory BIST
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.25]

# register port clock, up to 10 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ADC data against the forwarded clock at the pins
[[timing.port]]
name = "adca_data*"
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
against = "pin"

[[timing.port]]
name = "adcb_data*"
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
against = "pin"

# SPI mode 0 against the serial clock at the pins
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 35.0]
against = "pin"

# scan shift against the core clock pad
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
against = "pin"

# board drivers and loads on every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[routing]
# signals on Metal1 to Metal5; the grid uses Metal5, TopMetal1 and TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# the final GDS carries the seal ring and fill
density = true

# loop update: at most 32 core cycles from the state read to the new NCO words written
[[goal]]
figure = "bench_max_loop_update_cycles"
max = 32

# real-time tracking: the eight passes of a 512-sample block finish within 95 % of the
# 5,120 core cycles that the block takes to arrive
[[goal]]
figure = "bench_max_block_cycles"
max = 4864

# outline at RTL freeze: 52 % starting utilization over the core less the keep-out gives a
# 1,753.92 um core in a 2,479.68 um die
[[goal]]
figure = "die_area_um2"
max = 6148813

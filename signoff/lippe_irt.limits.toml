# Lippe-IRT limits from the implementation specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling at twice that for synthesis settings
cells = 64000

[limits]
# 2% per core rail at 1.25 times the workload power; drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, functional and memory test
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# core clock in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# forwarded RMII references
[[timing.clock]]
name = "p*_ref_clk"
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

# RMII references read back through their pads
[[timing.clock]]
name = "p*_rx_clk"
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]
optional = true

# internal 50 MHz reference for the cycle-sync outputs
[[timing.clock]]
name = "rmii_clk"
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]
optional = true

# host SPI clock, 20 MHz at most
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

# every other clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# RMII receive, against the forwarded reference
[[timing.port]]
name = ["p*_rxd*", "p*_crs_dv", "p*_rx_er"]
modes = ["func", "bist"]
input_ns = [2.0, 13.0]

# RMII transmit, against the forwarded reference
[[timing.port]]
name = ["p*_txd*", "p*_tx_en"]
modes = ["func", "bist"]
output_ns = [-2.0, 13.0]

# host SPI, 45% of SCK outside the chip
[[timing.port]]
name = ["spi_mosi", "spi_cs_n", "spi_miso"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# cycle-sync outputs, against the 50 MHz clock
[[timing.port]]
name = "sync_*"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]

# board load on every output
[[timing.port]]
name = "*"
load_ff = 10000

# line rate: one byte per 8 core cycles on every port direction
[[goal]]
figure = "bench_cycles_per_byte"
max = 8.0

# cut-through latency, first receive dibit to first transmit dibit
[[goal]]
figure = "bench_max_cut_through_cycles"
max = 21

# outline fixed at RTL freeze: die 2,993.76 um square
[[goal]]
figure = "die_area_um2"
max = 8962600

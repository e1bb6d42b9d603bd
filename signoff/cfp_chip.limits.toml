# Dibber-CFP limits from the specification: one flat level, the chip with its pad ring
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% of 1.2 V at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                     # metal and active fill within the density rules

[timing]
max_delay_ns = 9.7                 # crossings and asynchronous ports, at most one core period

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

# Clocks by mode: 103 MHz core, 100 MHz link and its forwarded copy, 25 MHz SPI,
# 50 MHz scan shift on the core clock pad. Setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.292]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Port budgets at the pins, by interface and mode
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000.0                  # 10 pF board load

# Sustained throughput of the peak workload, printed by the bench as FIGURE throughput_msps
[[goal]]
figure = "bench_throughput_msps"
min = 100.0

# Outline at RTL freeze: core 2,147.04 um square (568 rows) at 52% utilization of
# the frozen netlist's macros and cells, die 2,868 um with the pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 8226000.0

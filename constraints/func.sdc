# ==============================================================================
# func.sdc
# Functional mode timing for cfp_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode is tied low on the board. Holding it selects the link and SPI
# clocks at every cfp_clock_mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# The value is set again on the pad output, because the timer does not carry
# it through the inout pad pin and the clock muxes were otherwise left open.
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports core_clk]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Link clocks
# ------------------------------------------------------------------------------

create_clock -name rx_clk -period 10.000 [get_ports rx_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks rx_clk]

create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 \
  [get_ports tx_clk]
set_clock_uncertainty -setup 0.300 [get_clocks tx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks tx_clk]

# ------------------------------------------------------------------------------
# SPI clock
# ------------------------------------------------------------------------------

create_clock -name spi_sclk -period 40.000 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.200 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_sclk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_input_transition 1.000 [all_inputs]
set_load             10.000 [all_outputs]

# ------------------------------------------------------------------------------
# Receive link
# ------------------------------------------------------------------------------

set rx_inputs [get_ports {rx_valid rx_sol rx_sof rx_velocity[*] rx_power[*] rx_bmode[*]}]
set_input_delay -clock rx_clk -max 4.500 $rx_inputs
set_input_delay -clock rx_clk -min 0.000 $rx_inputs

# ------------------------------------------------------------------------------
# Transmit link
# ------------------------------------------------------------------------------

set tx_outputs [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]
set_output_delay -clock tx_clk -max 4.000 $tx_outputs
set_output_delay -clock tx_clk -min 0.000 $tx_outputs

# ------------------------------------------------------------------------------
# SPI port
# ------------------------------------------------------------------------------

# The host launches MOSI on the falling edge, half a cycle before the chip
# samples it.
set_input_delay -clock spi_sclk -clock_fall -max 16.000 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min  0.000 [get_ports spi_mosi]

set_output_delay -clock spi_sclk -max 16.000 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.000 [get_ports spi_miso]

# spi_cs_n clears the transfer flops, whose edge 23 takes the write, so it is
# timed against spi_sclk with its hold check kept. The host raises it at least
# 20 ns after the last rising edge, that is no earlier than the falling edge,
# which the removal and hold checks of those flops hold to. The port's budget
# of 16 ns then bounds its fall at 4 ns before the first rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 16.000 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -clock_fall -min  0.000 [get_ports spi_cs_n]

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------

set async_inputs [get_ports {rst_n scan_en}]

# rst_n only clears flops, and scan_en is gated off while test mode is low.
# Their paths are bounded to one core period from the pin, with no hold check,
# because nothing at the board is clocked against them.
set_max_delay 9.700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The host reads irq as a level, so it is bounded like the inputs and has no
# output delay.
set_max_delay 9.700 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Link domain into the core: input FIFO write pointer and data words, output
# FIFO read pointer and the link reset into the FIFOs' core side. Pointers are
# Gray coded through cfp_sync, and a word is read only after its pointer has
# passed. One core period keeps the skew between pointer bits below a cycle.
set_max_delay 9.700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Core into the link domain: output FIFO write pointer and data words, input
# FIFO read pointer, the core ready level, the soft reset and the core reset
# into the FIFOs' link side, each through cfp_sync or cfp_reset_sync.
set_max_delay 9.700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# SPI into the core: write and read request toggles through cfp_sync, with
# address and data held from the toggle until the next request.
set_max_delay 9.700 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Core into SPI: read data is loaded within a few core cycles of edge 7 and
# held, and the SPI slave samples it at edge 15 without a synchronizer.
set_max_delay 9.700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# ==============================================================================
# shift.sdc
# Scan shift timing for cfp_chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is test mode with the scan enable high. Test mode puts core_clk on the
# link and SPI domains at every cfp_clock_mux and bypasses the reset
# synchronizers, and the scan inputs and outputs take over their pads.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The values are set again on the pad outputs, because the timer does not
# carry them through the inout pad pins.
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 1 [get_pins u_pad_scan_en/p2c]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 20.000 [get_ports core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The link clock tree carries scan_clk in test mode, so the forwarded clock
# pad does too.
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 \
  [get_ports tx_clk]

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
# Tester ports
# ------------------------------------------------------------------------------

set shift_inputs [get_ports {rx_valid rx_sol rx_sof rx_velocity[*] rx_power[*] rx_bmode[*] spi_mosi}]
set_input_delay -clock scan_clk -max 5.000 $shift_inputs
set_input_delay -clock scan_clk -min 0.000 $shift_inputs

set shift_outputs [get_ports {tx_valid tx_sol tx_sof tx_rgb[*] spi_miso irq}]
set_output_delay -clock scan_clk -max 5.000 $shift_outputs
set_output_delay -clock scan_clk -min 0.000 $shift_outputs

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------

set async_inputs [get_ports {rst_n spi_cs_n}]

# The tester holds rst_n high and spi_cs_n low through shift. Both only clear
# flops, so their paths are bounded to one core period from the pin, with no
# hold check.
set_max_delay 9.700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs


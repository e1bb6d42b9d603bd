# ==============================================================================
# func_scan.sdc
# Functional mode, read after func.sdc: the scan data pins that the scan
# inputs reach
# ==============================================================================

# rx_velocity[3:0] are receive inputs in operation and the four chains' scan
# inputs in shift. Their only paths to core clock registers end at the scan
# data pin (SCD) of each chain's first register, and in operation these are
# rx_clk to core_clk crossings under func.sdc's bound. They cannot occur: every
# scan flop's enable (SCE) is scan_en and test_mode, which func.sdc's case
# analysis on test_mode holds at 0, so each of these registers loads D. The
# cells' setup and hold checks on SCD carry no condition on SCE, so the timer
# keeps them under the case analysis. The checks are disabled on these four
# registers only; shift.sdc times the same pins against the scan clock, and
# flow/checks/scan_enable.py shows every SCE pin at 0 under these two files.
# The registers are the chains' first flops as stitched (scan_chains.txt);
# the ECO's scan session stops when the two lists differ.
set scan_heads [get_cells {
  u_core/u_mbist/u_line_group/march_read_data[63]$_DFF_P_
  u_core/u_step_control/candidate_flush_length[9]$_DFF_PN0_
  u_core/u_persist/power_step_s13[5]$_DFF_P_
  u_core/u_output_fifo/g_word[8].storage_word[21]$_DFF_P_
}]
set_disable_timing -from CLK -to SCD $scan_heads

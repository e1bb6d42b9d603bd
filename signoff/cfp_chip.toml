# ==============================================================================
# cfp_chip.toml
# Sign-off settings for the chip and its pad ring
# ==============================================================================

include = "signoff/cfp_chip.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/cfp_chip/synth.v"
odb   = "build/flow/results/cfp_chip/final.odb"
gds   = "build/flow/results/cfp_chip/final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Pad views at the core voltage of each corner, with the 3.3 V ring
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["tx_rgb[0]", "tx_rgb[1]", "tx_rgb[2]", "tx_rgb[3]"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement, with their ends on the tx_rgb[3:0] test-mode select"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that scan stitching places where a chain changes clock domain"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and clocks every flop from
# core_clk, so the reset pins are the only crossings in shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "spi_cs_n"]
modes  = ["shift"]
reason = "in test mode rst_n clears every flop directly, and the tester holds it and spi_cs_n still through shift"

# SPI domain
[[crossing]]
scheme = "other"
from   = ["rst_n", "spi_cs_n"]
to     = ["*u_spi_slave*"]
reason = "spi_sclk runs only in transfers, so rst_n and spi_cs_n clear the SPI flops directly, and the host waits 100 ns after rst_n and 20 ns after spi_cs_n falls"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_spi_slave*write_toggle*", "*u_spi_slave*read_toggle*"]
reason = "SPI write and read request toggles through cfp_sync in the register bank"

[[crossing]]
scheme = "qualified"
from   = ["*u_spi_slave*write_address*", "*u_spi_slave*write_data*", "*u_spi_slave*read_address*"]
reason = "address and data are held from a request toggle to the next and are taken on the synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["*u_regs*read_data*"]
reason = "read data is loaded within 8 core cycles of edge 7 and held, and the SPI slave samples it at edge 15, 320 ns later, without a synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset into cfp_reset_sync of the control, core and link domains, and into the soft reset's synchronizers, whose data input is then low"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_core_reset*"]
to     = ["*u_core_ready_sync*"]
reason = "core ready, the core's released reset, enters the link domain as a level through cfp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_regs*soft_reset*"]
to     = ["*u_link_soft_sync*"]
reason = "soft reset into the link domain through cfp_sync, so that the link domain enters it on a link clock edge"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_link_soft_sync*"]
to     = ["*u_core_soft_sync*"]
reason = "the link domain's soft reset back into the core through cfp_sync, so that the core datapath enters it after the link domain"

[[crossing]]
scheme = "reset"
from   = ["*u_core_reset*", "*u_link_reset*"]
modes  = ["func"]
reason = "each FIFO side's reset into the other side through cfp_reset_sync; the link side enters soft reset first, so the output FIFO's read side is already in reset when the core's reset reaches it"

# FIFOs
[[crossing]]
scheme = "synchroniser"
from   = ["*u_input_fifo*write_gray*", "*u_input_fifo*write_binary*",
          "*u_input_fifo*read_gray*", "*u_input_fifo*read_binary*",
          "*u_output_fifo*write_gray*", "*u_output_fifo*write_binary*",
          "*u_output_fifo*read_gray*", "*u_output_fifo*read_binary*"]
reason = "Gray pointers through cfp_sync. Synthesis shares the top bit of the binary and Gray counts, so either register can feed that stage"

[[crossing]]
scheme = "qualified"
from   = ["*u_input_fifo*storage_word*", "*u_output_fifo*storage_word*"]
reason = "a FIFO word is read only after the write pointer that covers it has passed cfp_sync"

# Static inputs
[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable is gated by test_mode and held low in operation"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Output pads drive the board, not a cell
[[timing.macro_pin]]
name   = ["u_pad_tx_*/pad", "g_pad_tx_rgb*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 10 pF board load lies above the pad's 2.1 pF Liberty limit but inside its delay tables, which reach 15 pF"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# VDD and VSS are fed at their block pins, which the pad stage puts on the bond
# pads of the six VDD and six VSS pads, so no other feed point is listed.
# The activity is taken over the workload run's peak window, its second frame
# at link rate with persistence on, between the two figures that it prints.
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

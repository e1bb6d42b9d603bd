=============================================
Dibber-CFP microarchitecture
=============================================

1 Core structure
================

``cfp_core`` holds the core-clock units and the two FIFOs. It instantiates
``cfp_step_control``, ``cfp_filter`` (line buffers, phasor lanes, kernel sums,
phase conversion and power average), ``cfp_persist`` (with ``cfp_frame_store``),
``cfp_threshold``, ``cfp_color_map``, ``cfp_regs``, ``cfp_spi_slave``,
``cfp_mbist``, ``cfp_rx_link``, ``cfp_tx_link`` and the FIFOs, clock muxes and
reset synchronizers. ``cfp_chip`` holds ``cfp_core`` and the 91 pads.

Constants shared by several units stand in the package ``cfp_pkg``.

========================  =======  ===============================================
Constant                  Value    Use
========================  =======  ===============================================
``PIPE_DEPTH``            18       D, steps from the kernel window to the FIFO write
``FLUSH_IDLE_CYCLES``     1080     idle core cycles before a flush
``CMAP_WAIT_CYCLES``      32       color-map write wait before a step is held
``CHIP_ID``               0xCF01   ID register
========================  =======  ===============================================

2 Step interface
================

Every datapath unit takes ``step`` from the step control and gates its
pipeline registers with it through its own ``cfp_clock_gate``. In a cycle with
``step`` high, the step control presents the sample bundle below from its own
registers, and the line buffer registers it into S0 at the rising edge that
ends the cycle. The line buffer presents the column of the bundle as the port
B read address in the same cycle.

=========================  =====  ===================================================
Signal                     Bits   Meaning
=========================  =====  ===================================================
``step``                   1      the pipeline advances at the end of this cycle
``sample_velocity``        10     v, 0 on a flush step
``sample_power``           12     p, 0 on a flush step
``sample_bmode``           8      b, 0 on a flush step
``sample_column``          8      x, 0 to W - 1
``sample_line_start``      1      x = 0
``sample_real``            1      the sample's line is a line of a frame (0 on flush lines)
``sample_fresh``           1      the frame has no history from the input side
``sample_first_line``      1      the line is line 0 of its frame
``sample_frame_id``        3      frame number modulo 8
``sample_kill``            1      this step is a flush step after a link error
``sample_kill_frame_id``   3      the malformed frame's number
``width``                  9      W in force (constant while the pipeline holds data)
``height``                 11     H in force
=========================  =====  ===================================================

The line tags (real, fresh, first line, frame id) are the same for every
column of a line. The filter keeps the tags of the T - 1 stored lines in a
shift register that moves on each step with ``sample_line_start``. Row d of a
column (d = 0 for the newest, c = (T - 1)/2 for the centre) is valid when::

    real(d) and real(c) and frame_id(d) == frame_id(c)

Slot j of the 5-column window (j = 0 for the newest column, 2 for the centre)
is valid when its column lies on the centre's line, that is when
xc + (2 - j) <= W - 1 for j < 2 and xc - (j - 2) >= 0 for j > 2, where xc is
the centre slot's column. A pixel is formed when the centre row of the centre
slot is real. It is suppressed (``send`` low) when the newest slot carries
``sample_kill`` and the centre's frame id equals ``sample_kill_frame_id``, and
so is every later pixel of that frame until a pixel of another frame is
formed. Without the second rule, pixels of a malformed frame that are still
behind the kernel when its flush ends would be sent once the next frame pushes
them out.

3 Filter output
===============

``cfp_filter`` gives the bundle below from its S11 registers, and two of its
tags from its S9 registers, so that the frame store can be read two steps
ahead of the data.

=========================  =====  ===================================================
Signal                     Bits   Meaning
=========================  =====  ===================================================
``ahead_valid``            1      S9: a pixel will be at S11 two steps later
``ahead_first``            1      S9: that pixel is pixel (0, 0) of its frame
``pixel_valid``            1      S11: a pixel is present
``pixel_send``             1      not suppressed
``pixel_first``            1      pixel (0, 0) of its frame
``pixel_line_start``       1      column 0
``pixel_fresh``            1      the frame has no history from the input side
``pixel_velocity``         12     vn
``pixel_power``            14     pn
``pixel_bmode``            8      b of the centre sample
=========================  =====  ===================================================

4 Back end
==========

``cfp_persist`` keeps the pixel index, runs the frame-store schedule of the
plan (Dibber-CFP color-flow post-processor, section 6.1) and gives the
persisted pixel from its S15 registers with the same tags, plus ``pixel_last``
(index W H - 1). It copies the processing registers for each frame at that
frame's first pixel and gives the threshold copy (tp, tv, tb) with the pixel.
``cfp_threshold`` registers the color decision and the map index at S16.
``cfp_color_map`` reads the map and registers the RGB at S17, and the output
FIFO is written at S18 with {sof, sol, rgb} when the pixel is sent.

The color map takes SPI writes as ``cmap_write`` (one-cycle pulse),
``cmap_address`` and ``cmap_data`` from the register bank. It writes in a cycle
with ``step`` low, and raises ``cmap_hold`` (registered) after 32 cycles of
waiting, so that the step control makes no step in the next cycle.

5 BIST interface
================

Each macro wrapper has the functional pins of its macro under short names and
a BIST bundle: ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
``bist_addr`` and ``bist_din``, with the read data taken from the functional
output. The wrapper ties every BIST mask bit high, and A_DLY and B_DLY high.
On the two-port macros the BIST writes through port A and reads through port B.
``cfp_mbist`` drives each group (line buffers, frame store, color map) through
one register stage kept in a module of its own, ``cfp_mbist_group``, so that
the stage can be placed at the group.

6 Register bank outputs
=======================

``cfp_regs`` sits in the core clock domain, on ``rst_n`` alone. It gives
``soft_reset``, the geometry, the processing registers and a one-cycle
``bist_start``, and takes one-cycle event pulses (configuration error, link
error, frame dropped, BIST done, frame done), ``bist_busy`` and the
BIST result. The SPI slave passes writes as a toggle with held address and
data, and reads as a toggle with a held address. The register bank answers a
read by loading a held read-data register, which the SPI slave samples at
edge 15 without a synchronizer.

``cfp_core`` passes ``soft_reset`` through a two-flop ``cfp_sync`` on the link
clock ahead of the link domain's ``cfp_reset_sync``, and from there through a
second ``cfp_sync`` on the core clock ahead of the core datapath's. The link
domain (capture, transmit registers and the link sides of the FIFOs) thus
enters soft reset first, on a link clock edge, and the core datapath within
3 core cycles after it. The output FIFO's read side is therefore in reset before
the core's reset reaches it through the FIFO's shared side reset (Dibber-CFP
interface, section 6.1). The input FIFO's read side and the output FIFO's
write side, both in the core, take the link domain's reset asynchronously,
up to 3 core cycles before the core datapath's own reset.

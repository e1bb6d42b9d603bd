=============================================
Dibber-CFP color-flow post-processor
=============================================

1 Design
========

Dibber-CFP is a color-flow post-processor for a cart-based ultrasound system,
built in IHP SG13G2. It receives color-flow estimates from the beamformer FPGA
on a 100 MHz source-synchronous link, filters them spatially, blends them with
the previous frame, thresholds them against B-mode, maps them to RGB and
returns the overlay to the display path on a second 100 MHz link. The core runs
at 103 MHz and processes one sample per step, so the 100 MS/s link is carried
with 3% spare core cycles.

The die holds about 35,000 standard cells, 9 SRAM macros and a ring of 91
pads. It is hardened as one flat level named ``cfp_chip``. The ports, the
register map and the link protocols are given in the interface document
(Dibber-CFP interface, all sections). This document gives the function, the
number formats, the pipeline, the floorplan and the clocking.

1.1 Data flow
-------------

The units are listed below in data-flow order.

============================  ==================================================  ===========
Unit                          Modules                                             Clock
============================  ==================================================  ===========
Receive link, input FIFO      ``cfp_rx_link``, ``cfp_async_fifo``                 rx_clk, core
Step control                  ``cfp_step_control``                                core
Line buffers                  ``cfp_line_buffer``, ``cfp_sram_2p_256x32``         core
Phasor lanes                  ``cfp_phasor_lane``                                 core
Kernel sums                   ``cfp_kernel_sum``                                  core
Phase conversion              ``cfp_atan2``                                       core
Power average                 ``cfp_power_avg``                                   core
Persistence and frame store   ``cfp_persist``, ``cfp_frame_store``,               core
                              ``cfp_sram_1p_1024x64``
Threshold and arbitration     ``cfp_threshold``                                   core
Color map and gray            ``cfp_color_map``, ``cfp_sram_1p_256x32``           core
Output FIFO, transmit link    ``cfp_async_fifo``, ``cfp_tx_link``                 core, rx_clk
SPI slave, register bank      ``cfp_spi_slave``, ``cfp_regs``                     spi_sclk, core
Memory BIST                   ``cfp_mbist``                                       core
Clock and reset cells         ``cfp_clock_gate``, ``cfp_clock_mux``,              all
                              ``cfp_sync``, ``cfp_reset_sync``
Core and chip                 ``cfp_core``, ``cfp_chip``                          all
============================  ==================================================  ===========

1.2 Sizing parameter
--------------------

``LATERAL_TAPS`` (T) is the number of lines in the kernel. It may be 3, 5 or 7.
The kernel is T lines by 5 samples. The line buffers hold T - 1 previous
lines, packed across ceil(26 (T - 1) / 32) two-port macros (2, 4 and 5 macros
at 3, 5 and 7 taps).

A first estimate sized the chip at about 31,000 cells with 5 taps. The
trial synthesis gave the counts below (buffers and tie cells left out), so T
is set to 3, the count nearest that estimate. The planned size is the frozen
netlist's count at 3 taps, 40,931 cells with pads and macros (synthesized
netlist, as the sign-off command counts it). The chip then holds 9 macros. The design is
verified at T = 3. The CORDIC stage was later rebuilt for timing (section 5),
which brought the count at 3 taps to 38,256 logic cells (0.52 mm2). The core
is rounded up to whole groups of 8 rows, so its utilization stays at or
just under 52%.

======  ============  =======  ==================
T       Logic cells   Flops    Cell area
======  ============  =======  ==================
3       35,193        4,321    0.50 mm2
5       44,543        4,679    0.59 mm2
======  ============  =======  ==================

2 Sample formats
================

The input sample and every intermediate value are integers. Fractions are
stated as a number of fraction bits. Arithmetic right shifts round toward minus
infinity (floor), as in Python's ``>>``.

The formats are listed below.

===================  =====  ==========  =============================================
Quantity             Bits   Format      Meaning
===================  =====  ==========  =============================================
Input velocity v     10     signed      phase v x pi / 512 rad, -512 to 511
Input power p        12     unsigned    log power, 256 codes an octave
Input B-mode b       8      unsigned    tissue brightness
Weight w             16     unsigned    linear power, 1 to 65,359
Phasor C, S          12     signed      -2,047 to 2,047
Product I, Q         20     signed      (w x C) >> 8
Kernel sums          26     signed      sum of I or P over valid taps
Filtered velocity    12     signed      2 fraction bits, phase in units of pi / 2048
Filtered power       14     unsigned    2 fraction bits, log power
Persisted pixel      32     packed      velocity 12, power 14, age 6
Output RGB           24     unsigned    red 23:16, green 15:8, blue 7:0
===================  =====  ==========  =============================================

3 Function
==========

3.1 Raster and kernel
---------------------

A frame is H lines of W samples in raster order. Sample (y, x) is line y,
column x, and its index is y W + x. The output has one pixel for every input
sample, in the same raster order, at the same (y, x).

Output pixel (y, x) is computed from the kernel of input samples (y + i, x + j)
with i from -(T - 1)/2 to (T - 1)/2 and j from -2 to 2. A tap is valid when
its sample lies inside the frame (0 <= y + i < H and 0 <= x + j < W). Invalid
taps carry zero weight and are not counted. The centre tap is always valid, so
the number of valid taps N lies from 1 to 5 T.

3.2 Weight and phasor
---------------------

Each valid tap gives a weight and a phasor.

The weight comes from the log power through a 256-entry mantissa table, with
e = p[11:8] and f = p[7:0]::

    M[f] = floor(32768 x 2^(f / 256) + 0.5)          (32,768 to 65,359)
    w    = (M[f] << e) >> 15

The phasor comes from a quarter-wave table of 257 entries::

    Q[k] = floor(2047 x sin(pi k / 512) + 0.5)        k = 0 to 256

With u = v mod 1024, quadrant q = u[9:8] and k = u[7:0], the components are
selected as below.

==========  ============  ============
Quadrant    S (sine)      C (cosine)
==========  ============  ============
0           Q[k]          Q[256 - k]
1           Q[256 - k]    -Q[k]
2           -Q[k]         -Q[256 - k]
3           -Q[256 - k]   Q[k]
==========  ============  ============

The products are I = (w C) >> 8 and P = (w S) >> 8, each a 20-bit signed value
(the name Q is kept for the table). Note that the shift rounds toward minus
infinity, so a negative product of magnitude under 256 becomes -1.

3.3 Kernel sums
---------------

Over the valid taps the unit forms::

    X  = sum of I                       (26-bit signed)
    Y  = sum of P                       (26-bit signed)
    PS = sum of the log power p         (18-bit unsigned)
    N  = number of valid taps           (1 to 35)

3.4 Phase conversion
--------------------

The filtered velocity is the phase of (X, Y) from a vectoring CORDIC of 12
iterations, with the angle z held in units of 2 pi / 65,536 (16 bits, modulo
65,536). Values X and Y are held in 28-bit signed registers, so no step
overflows. The angle table is::

    A[i] = floor(atan(2^-i) x 65536 / (2 pi) + 0.5)      i = 0 to 11

which gives 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10 and 5.

The steps are exactly these:

1. If X < 0, then X = -X, Y = -Y and z = 32768, else z = 0.
2. For i = 0 to 11: if Y >= 0, then (X, Y, z) = (X + (Y >> i), Y - (X >> i),
   z + A[i]), else (X, Y, z) = (X - (Y >> i), Y + (X >> i), z - A[i]). Both
   shifts use the values from before the step.
3. The filtered velocity is ((z + 8) >> 4) mod 4096, read as a 12-bit signed
   value.

A zero vector (X = Y = 0) follows the same steps and gives 1,136 (the sum of
the table, 18,177, rounded), which is a legal result. It arises only when the phasors
cancel exactly.

3.5 Power average
-----------------

The filtered power is the mean log power over the valid taps, with 2 fraction
bits, from a reciprocal table::

    R[n] = floor(262144 / n + 0.5)                       n = 1 to 35
    pf   = min((PS x R[N] + 32768) >> 16, 16383)

3.6 Persistence
---------------

Each output pixel is blended with the persisted pixel at the same index of the
previous frame, which the frame store holds. A persisted pixel holds velocity
vh (12 bits, as the filtered velocity), power ph (14 bits) and age a (6 bits,
unsigned). The new filtered pixel is (vn, pn). The registers give the velocity
and power weights kv and kp (0 to 255, the share of the new sample in 1/256)
and the hold count hc (0 to 63).

The frame has history when persistence is enabled for this frame and for the
previous frame, and none of the events of section 3.8 has occurred since the
previous frame began. The result (vo, po, ao) is chosen as below, in order.

==========================================  ================================================
Condition                                   Result
==========================================  ================================================
No history                                  (vn, pn, 0)
hc > 0 and abs(vn) > abs(vh)                (vn, pn, 0)
a < hc                                      (vh, ph, a + 1)
Otherwise                                   (vb, pb, min(a + 1, 63))
==========================================  ================================================

The blend uses the wrapped velocity difference::

    d  = ((vn - vh + 2048) mod 4096) - 2048            (-2048 to 2047)
    vb = (vh + ((d x kv + 128) >> 8)) mod 4096         (read as 12-bit signed)
    pb = ph + (((pn - ph) x kp + 128) >> 8)            (0 to 16,383)

Here abs() of a 12-bit signed value is its magnitude, so abs(-2048) = 2048. The
result is both written back to the frame store and passed on to the threshold.

3.7 Threshold, arbitration and color map
----------------------------------------

The persisted pixel (vo, po) and the B-mode b of the centre sample are
compared with the power threshold tp, the wall-filter threshold tv and the
tissue threshold tb. The pixel is shown in color when all three hold::

    po >= 4 tp,     abs(vo) >= 4 tv,     b <= tb

A color pixel reads the color map at index {~vo[11], vo[10:4]}, so index 128
is zero velocity, and the entry's 24 bits are sent. Any other pixel is sent as
gray, with red, green and blue all equal to b.

3.8 History
-----------

A frame is written without a blend (no history) when it is

- the first frame after ``rst_n`` or a soft reset (BIST needs a soft reset, so
  this covers the first frame after BIST);
- the first frame whose geometry differs from the previous frame's;
- the first frame with persistence enabled, after a frame with it disabled;
- the first frame after a link error, a dropped frame or a malformed frame.

3.9 Processing registers
------------------------

The processing registers (persistence enable, kv, kp, hc, tp, tv, tb) are
copied for each frame when its first pixel reaches the persistence stage, and
the same copy is used by the threshold for that frame. A write applied in the
core before that copy applies to the frame, and a later write applies from
the next frame whose copy is made after it. The rule seen
at the pins is given in the interface document (Dibber-CFP interface, section
7.2).

4 Sequencing
============

4.1 Steps
---------

The core is a sample-stepped pipeline. A step is a core cycle in which the
step control advances the pipeline by one sample, either with a sample from the
input FIFO or with a flush sample of zero weight. Every datapath register from
the line buffers to the output FIFO is enabled by the step through clock gates,
and every macro access of the datapath happens on a step. Latency is therefore
fixed in steps, a bubble freezes the whole pipeline, and no unit needs
back-pressure.

The kernel is centred (T - 1)/2 lines and 2 samples behind the newest sample.
An output pixel is written into the output FIFO L = (T - 1)/2 x W + 2 + D
steps after its input sample, with D = 18 pipeline steps after the kernel
window (section 5). At T = 3 that is W + 20 steps, or 276 at W = 256.

4.2 Frame tail and flush
------------------------

The last L outputs of a frame (its tail) leave only while further steps are
made. Three cases arise.

- The next frame follows within 1,080 core cycles of the last sample. Its
  samples step the pipeline and push the tail out. Back-to-back M-mode frames
  are of this kind.
- The input is idle for 1,080 core cycles after a frame's last sample. The
  step control then runs a flush of L steps, rounded up to an even count. A
  flush step is made in 15 of every 16 core cycles (96.6 MS/s), so the tail
  leaves no faster than the transmit link sends it.
- A link error (section 4.4) starts the same flush at once, if the pipeline
  holds pixels.

A flush step is an ordinary step with a zero-weight sample. It reads and
writes the line buffers exactly as a sample step does, so the stored lines
keep their alignment. A frame whose first sample arrives during a flush is
dropped up to the next ``rx_sof`` and the frame-dropped status bit is set.

At 1,080 core cycles (10.49 us, 1,048 link cycles) the idle limit lies above
the largest gap of 1,023 link cycles (1,054 core cycles) that the source may
leave for a push-out. A source must therefore leave either at most 1,023 link
cycles between frames, or at least 1,080 + 16/15 L + 64 core cycles, which is
1,439 core cycles or 1,397 link cycles (14.0 us) at W = 256 and T = 3.

4.3 Geometry
------------

The geometry (W, H) is written over SPI and takes effect at the first
``rx_sof`` after the pipeline is empty, that is after reset or after a flush
has ended. The geometry is valid when 8 <= W <= 256, W x H is even and
8 <= W x H <= 12,288. An invalid geometry raises the configuration error when
it would take effect, and every frame is dropped until a valid one is written.

4.4 Link checks
---------------

Each accepted sample is checked against the programmed geometry. The sample
at index 0 of a frame must carry ``rx_sof`` and ``rx_sol``, a sample at column
0 must carry ``rx_sol``, and no other sample may carry either. Before the first
``rx_sof`` after reset, and while input is being dropped, samples without
``rx_sof`` are discarded silently.

On a mismatch the link-error status bit is set and the offending sample is
discarded. The frame in progress, if any, is malformed. A flush is started
from the current position if the pipeline holds pixels, and it sends the
tails of earlier, complete frames. Pixel i of the malformed frame is sent only
when i + (T - 1)/2 x W + 2 is less than the index of the offending sample,
that is when its kernel was complete before the offending sample arrived.
Input is dropped until the first ``rx_sof`` after the flush, if any, has
ended, and that frame has no history. With an empty pipeline no flush is
started, so a frame that follows at once is received, with no history, and
the frame-dropped bit stays clear. A frame-store word whose first pixel has
been read is always written back, so no macro sees a read and a write in one
cycle.

4.5 Output stream
-----------------

Output pixels leave in raster order. ``tx_sof`` marks pixel (0, 0) of a frame
and ``tx_sol`` marks column 0 of each line. A line that follows a sent pixel
goes out at once. After a pause the transmit side starts a line when the
output FIFO holds 4 words, or once the line's first word has waited 16 link
cycles. The margin of 4 words keeps the lines of a gapless input gapless,
outside the tail of a flushed frame, and the wait lets a line of which only
1 to 3 pixels are written (the sent part of a malformed frame) leave within
the flush.

The tail of a flushed frame leaves at the flush rate of 15 steps in 16 core
cycles, below the link rate, so its lines have single-cycle gaps (10 in a
gapless 256 x 4 frame followed by an idle flush).

An input gap inside a frame freezes the pipeline. It uses up the output
FIFO's margin, and once the FIFO is empty it shows as a ``tx_valid`` gap at
the same place in the output stream, which is 2 + D samples before the end of
the output line that is (T - 1)/2 lines behind the input line. The transmit
side then takes each word as it arrives, without the margin, so single-cycle
gaps can follow later, until a line starts after a pause.

5 Pipeline
==========

The pipeline is counted in steps from S0, the step on which a sample (or a
flush sample) is taken from the step control. Each stage below is one register
stage enabled by the step.

=======  ==========================  ================================================
Stage    Unit                        Work
=======  ==========================  ================================================
S0       step control, line buffer   sample register; line-buffer read of column x
S1       line buffer                 column assembled from sample and read word;
                                     shifted word written back at column x
S2       phasor lane                 weight and phasor table look-ups
S3       phasor lane                 two multiplies, rounded
S4       kernel sum                  column sums of I, P, p and valid-row count
S5       kernel sum                  window sums over 5 columns (X, Y, PS, N)
S6       atan2, power average        pre-rotation, iterations 0 and 1; reciprocal read
S7-S10   atan2, power average        2 CORDIC iterations a stage; multiply; clamp; delay
S11      atan2, power average        iterations 10 and 11, rounding; filtered pixel
                                     (vn, pn) with centre tags
S10-S17  persistence, frame store    read-modify-write, table 6.1
S15      persistence                 persisted pixel passed on
S16      threshold                   color decision and map index registered
S17      color map                   map read (the macro registers the S16 index)
S18      color map, output FIFO      gray select, FIFO word registered, write pulsed
=======  ==========================  ================================================

D counts the steps from S5 to the output FIFO write at S18, giving the D = 18
used in section 4.1 (13 stages after the window and the 5 of the kernel's own
column and window delay).

6 Memories
==========

6.1 Frame store
---------------

Six RM_IHPSG13_1P_1024x64_c2_bm_bist macros hold the previous frame, two
persisted pixels a word. The store is addressed by pixel index i: word i / 2,
macro (i / 2) / 1024, address (i / 2) mod 1024, low half for even i. Only one
macro is enabled in a cycle, and each macro's output is captured by a read
register within 50 um of its pins.

A word holds pixels 2k and 2k + 1, is read on the step of pixel 2k and written
once after pixel 2k + 1 has been blended. Reads take even pixel steps and
writes odd pixel steps, so they never meet. The schedule in steps after the
read is below. It uses all seven steps that an 8-sample frame allows, so a
frame must hold at least 8 samples and an even number of them.

======  ==================================================  ==================================================
Step    Pixel 2k                                            Pixel 2k + 1
======  ==================================================  ==================================================
0       address and read enable registered into the macro
1       output captured in the macro's read register
2       6:1 select, transport, wrapped subtract
3       blend multiply                                      6:1 select, transport, wrapped subtract
4       add, peak compare, age                              blend multiply
5       result held                                         add, peak compare, age
6       word registered at the persistence unit             word registered at the persistence unit
7       macro writes the word                               macro writes the word
======  ==================================================  ==================================================

If pixel 2k + 1 never arrives (a malformed frame), the word is still written
and its high half is undefined, which no frame reads because the next frame
has no history. No bypass exists. In M-mode (8-sample frames back to back) the next read of a
word comes 8 steps after the last, one step after its write.

6.2 Line buffers
----------------

Each line-buffer macro (RM_IHPSG13_2P_256x32_c2_bm_bist) holds one word a
column. The packed word holds velocity and power of the T - 1 previous lines
and B-mode of the lines up to the centre line (52, 104 and 156 bits at 3, 5
and 7 taps). Each step reads the word of column x on port B, and the next step
writes the shifted word (newest sample in, oldest line out) at column x on
port A while port B reads column x + 1. The two ports therefore never address
one word in the same cycle. One case breaks the pattern: a frame that starts
at column 0 directly after a flush step at column 0. The write of that flush
step is then dropped, since the word holds only flush data. The read data is
held by the macro across bubbles.

6.3 Color map
-------------

One RM_IHPSG13_1P_256x32_c2_bm_bist macro holds 256 entries of 24-bit RGB. It
is read on every step. An SPI write to it takes the port in a cycle without a
step. A write that has waited 32 cycles holds back one step, which the input
FIFO absorbs, so the map can be reloaded while the display runs. The first
write of a new map is seen from the next pixel read after it.

6.4 Macro pins
--------------

A_DLY and B_DLY are tied high. Every clock pin (A_CLK, B_CLK, A_BIST_CLK,
B_BIST_CLK) is on the core clock tree. A wrapper module holds each macro, with
an assertion that MEN and BIST_MEN are low in the cycle before and the cycle
after each BIST_EN edge, as the macro datasheets require. The frame-store
wrapper also asserts that a read and a write never meet in one cycle.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The clocks are listed below. All three are mutually asynchronous.

==============  ==========  =========  ==========================================
Clock           Period      Source     Domain
==============  ==========  =========  ==========================================
``core_clk``    9.708 ns    pad        core datapath, register bank, BIST
``rx_clk``      10.000 ns   pad        receive capture, transmit link
``tx_clk``      10.000 ns   generated  forwarded copy of rx_clk on its output pad
``spi_sclk``    40.0 ns     pad        SPI shift register, runs only in transfers
``scan_clk``    20.0 ns     core_clk   every flop, in scan shift
==============  ==========  =========  ==========================================

``core_clk`` and ``rx_clk`` must each lie within 100 ppm of its rated
frequency (103 MHz and 100 MHz).

The link clock serves the receive side at the south-west and the transmit side
at the north-east, and its tree is balanced across both, so port registers
stay within 300 ps of their mean. ``tx_clk`` is forwarded from the link clock
tree at the north-east through a matched output path, with data launched on
the rising edge and captured by the receiver on the next rising edge.

7.2 Crossings
-------------

The crossings are listed below.

======================================  ==========================================================
Crossing                                Scheme
======================================  ==========================================================
Receive samples into the core           ``cfp_async_fifo``, Gray pointers through two-flop ``cfp_sync``
Core output into the transmit link      ``cfp_async_fifo``, 16 words, 4 held (or 16 link cycles waited)
                                        before a line starts after a pause
SPI register writes into the core       toggle through ``cfp_sync``, data held until the next write
Core read data into SPI                 sampled in the core on the request toggle, held to the transfer's end
Core ready into the receive side        level through ``cfp_sync``
Reset into each domain                  ``cfp_reset_sync``, asynchronous assert, synchronous release
Soft reset into the link domain         two-flop ``cfp_sync`` on the link clock, ahead of the link domain's
                                        ``cfp_reset_sync``
Soft reset into the core datapath       second two-flop ``cfp_sync`` on the core clock, fed from the first,
                                        ahead of the core datapath's ``cfp_reset_sync``
Reset of one FIFO side into the other   ``cfp_reset_sync`` of the side that takes it
======================================  ==========================================================

Each crossing path is bounded by ``set_max_delay`` of at most 9.7 ns, one core
period, with the hold check removed.

7.3 Resets
----------

Reset behaviour is specified in the interface document (Dibber-CFP interface,
section 6).

8 Test
======

All flops are scan flops, in four chains of about equal length, ordered by
clock domain with a lockup latch (``sg13g2_dllrq_1``) where a chain changes
domain. In test mode, ``cfp_clock_mux`` puts ``core_clk`` on the link and SPI
domains, the scan inputs and outputs take over their pads, and reset
synchronizers are bypassed. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``. No chain ends on a synchronizer's first stage.

The BIST controller runs March C- on every macro through its BIST ports, on the
core clock, started and read back over SPI, with a pass and a fail bit per
macro and an interrupt on completion. Its sequence is::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words and every mask bit set. All macros run
together on one address counter, each enabled while the address lies inside
it. A start is accepted only while the datapath is held in soft reset,
otherwise it raises a configuration error. MEN and BIST_MEN are held low for
one cycle before and after each BIST_EN edge. The controller sits in the
control region and drives each macro group through one register stage placed
at the group. After BIST the frame store has no history and the color map must
be reloaded.

Spare cells (two scan flops, NAND2, NOR2, inverters, MUX2, AO21 and a buffer a
cluster, inputs tied) make 2% of instances, in clusters on a grid of about
250 um so that every flop lies within 200 um of one.

9 Floorplan
===========

9.1 Die and core
----------------

The core is square, with its side set by 52% utilization at the first
floorplan (macros and cells over the core area). The areas come from the
synthesis of flow run 06 at T = 3.

========================================  ====================
Item                                      Value
========================================  ====================
Macro area (2 + 6 + 1 macros)             1.83 mm2
Standard-cell area                        0.55 mm2
Core area (51.5% used)                    4.61 mm2
Core side (568 rows of 3.78 um)           2,147.04 um
Core margin                               40 um
I/O cell height                           180 um
Bond pad                                  70 um
Seal-ring offset                          70 um
Die side (rounded up to 1 um)             2,868 um
========================================  ====================

The die side is 2,147.04 + 2 (40 + 180 + 70 + 70) = 2,867.04 um, rounded
up to 2,868 um for the 1 um I/O fillers. Each side holds 21 to 25 pads of
80 um in the 2,228 um between the corner cells. The
floorplan script derives the core side from the synthesized area, so these
figures follow the netlist.

9.2 Regions
-----------

Positions are in core coordinates from the south-west corner, with S the core
side (2,147.04 um).

=================  ==================================================  ==================================
Region             Contents                                            Place (um)
=================  ==================================================  ==================================
Receive            capture registers, input FIFO write side            x < 300, y < 300
Line-buffer block  one row of two 2P macros, pins up, facing a         x 300 to 1,760, y 100 to 560
                   320 um band that holds the phasor lanes
Persistence        frame-store controller, blend datapath              x 500 to 1,200, y 570 to S - 1,459
Frame store        three rows of two 1024x64 macros, pins down, a      x 0 to 1,719, y S - 1,459 to S
                   150 um channel under each row, 150 um between
                   columns
Filter back end    kernel sums, CORDIC, power average                  x 1,690 to S, y 0 to 800
Control            SPI slave, register bank, BIST controller           x 1,690 to S, y 800 to 1,100
Output             threshold, color map, output FIFO, transmit         x 1,730 to S, y 1,100 to S
=================  ==================================================  ==================================

The frame-store stack is 3 x (336.46 + 150) = 1,459 um tall and
2 x 784.48 + 150 = 1,719 um wide, so it spans y 688 to 2,147. The channels
were 100 um until flow run 17: the nets that come down the gap and turn into
the channel under the middle row crowded Metal4 and Metal5 there, and at
150 um the global route of the placed database falls from 684 to 167 units
of overflow. Metal2 is
closed over the macros and Metal4 is open only in narrow columns, so the gap
between the columns and the east strip carry the upright wires of the stack,
such as the read data of the two upper rows on its way to the read mux below
it and the write data and address shared by each column. The gap gets no
cells. The east strip of 428 um holds the 416.64 um color-map macro.

9.3 Power
---------

The core ring is on TopMetal1 and TopMetal2, fed from the 12 core supply
pads. Straps run on TopMetal2 (horizontal), TopMetal1 (vertical) and Metal5
(horizontal), and Metal5 stripes cross each macro's Metal4 supply pins.
TopMetal2 lines wider than 5 um keep 5 um of space where they run side by side
for over 50 um (TM2.bR), rings included. Metal1 to Metal5 carry signals.
Decap cells fill at least 60% of the free row sites, inserted before detailed
routing.

Power at the peak workload is estimated at 100 to 150 mW, about 125 mA from the
core supply. The static drop must stay within 2% of 1.2 V at 1.25 times that
power, so within 1.6% (19.2 mV) at the workload's power. Sign-off takes the
activity for the power and static IR checks from the peak window of the
sustained-workload run (the gapless frames at link rate with persistence
on), not from the whole run. At that window flow run 59's layout of the
current RTL drew 166.2 mW at the typical corner, above that estimate, with
77.1 mW in the pad cells and 89.1 mW (about 74 mA) in the core cells and
macros, with a static drop of 0.58% on VDD and 1.03% on VSS
(Dibber-CFP integration notes, section 2.4); that layout is not signed
off.

9.4 Core clock tree
-------------------

The core clock enters at the south-west pad and runs on a buffered trunk with
a double-width, double-spacing rule to the core centre, where an H-tree drives
one tap per quadrant. The root and the taps stand in channels or logic
regions, never over a macro. The leaves below the taps are built in clusters
of at most 8 sinks (the fanout limit of the kit). The budget is below.

================  ========
Part              Budget
================  ========
Pad               0.3 ns
Trunk             1.0 ns
H-tree            0.8 ns
Leaves            0.9 ns
Total             3.0 ns
Limit             3.5 ns
Skew limit        0.6 ns
================  ========

10 Timing budgets
=================

Timing is closed at the slow corner (1.08 V, 125 C, maximum RC) with 5% OCV
derates, 3% setup uncertainty and scan and clock gates in, and hold at the fast
and slow corners with 50 ps. A stage holds at most about 7.5 ns of logic and
wire at placement.

The tightest paths are listed below.

==========================================  =============================================
Path                                        Budget
==========================================  =============================================
1024x64 read into its read register         7.44 ns access + 5% derate, about 1.3 ns left
6:1 select and transport (farthest row)     about 1.6 mm in one stage
Receive inputs                              10 - 4.5 - 0.3 = 5.2 ns for pad, wire, setup
Transmit outputs                            6.0 ns between data and forwarded clock
SPI output                                  40 - 16 - 1.2 = 22.8 ns
==========================================  =============================================

The receive inputs need hold delay because the input delay can be zero.

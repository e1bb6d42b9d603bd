=============================================
Dibber-CFP verification
=============================================

1 Approach
==========

The chip is verified against a bit-accurate Python model (``model/cfp_model.py``)
written from the plan (Dibber-CFP color-flow post-processor) and the
interface document. The model turns each stimulus of ``tests/cases/`` into
the expected transmitted pixel stream. ``model/gen_cases.py`` writes the
cases from fixed seeds, and its ``--check`` mode fails when a committed case
differs from a fresh one. The model carries its own tests
(``model/test_model.py``, 54 tests, run by pytest).

The top-level testbench (``tb/cfp_chip_tb.sv``) drives the receive link, the
SPI port and the resets of ``cfp_chip`` at the real clock periods, and
compares every transmitted pixel with the expected stream. It was written
from the specification and the model, not from the RTL. Several units also
have unit testbenches under ``tb/unit/``.

Test mode is simulated without scan chains, which are inserted in layout. Its
run checks what test mode does at the pins with ``scan_en`` low: every domain
runs on ``core_clk``, which leaves on ``tx_clk``, and ``rst_n`` acts without
the reset synchronizers. The scan shift itself is checked on the netlist by
``tb/scan_shift_tb.sv``.

2 Testbench runs
================

The runs below make up the sign-off bench. Each passes when its last line is
BENCH PASS.

================  =====================================================================  ============
Run               Content                                                                Finding
================  =====================================================================  ============
workload          four 256 x 48 frames at link rate, persistence on, random velocity     R5
                  and power; a full color-map reload during the third frame; prints
                  ``FIGURE throughput_msps`` over one gapless box, and
                  ``FIGURE peak_start_ns`` and ``peak_end_ns`` around the peak window
                  (section 2.1)
mmode             48 back-to-back frames of 8 samples, peak hold and age                 R1
geometry          geometry written while frames stream, W = 255, H = 48, gaps inside     R1, R6
                  and between lines
flush             frame frozen and flushed, gaps of 1,010 and 1,023 link cycles,         R1, S1 to S3
                  frame arriving during a flush
errors            short, long and aborted lines and frames, an odd W x H and W < 8       R4, R6, S4
                  rejected, and a sweep of a probe frame failing at each sample index
flush_tail        16 x 4 frames that fail with the link idle afterwards, so that         none
                  their sent part (1 to 33 pixels) ends at column 0, 1 or 2 of lines
                  0 to 2; every due pixel must reach the pins within 16/15 L + 64
                  core cycles of the offending sample (994 ns at W = 16), and no
                  other pixel may follow
resets            ``rst_n``, soft reset and ``spi_cs_n`` alone and together at their     R2
                  minimum lengths, in mid-traffic, swept over SPI and FIFO transfers,
                  from a random start state, with an access right after each reset
soft_reset_edges  gapless 256 x 16 frames, and a soft reset set and cleared while        none
                  pixels stream out, in 8 rounds that start the SPI write at 8 phases
                  of ``core_clk`` against ``tx_clk``; the frame after each reset must
                  be received whole
spi               every register, W1C against a new event, undefined addresses, cut      R2, R9
                  transfers, status read right after it changes, and a change at
                  edge 11 of a read, which only the next read may return
bist              start refused outside soft reset and in mid-traffic, pass bits,        R3
                  interrupt, first frame after BIST without blend, and ``rst_n`` in
                  the second March element, after which color pixels show the map
                  that the march left (all ones) without a reload
test_mode         ``test_mode`` high, ``scan_en`` low and ``rx_clk`` stopped:            none
                  ``tx_clk`` follows ``core_clk``, SPI transfers and link samples on
                  ``core_clk``, probe frames, and ``rst_n`` with an access right
                  after it; ``tx_rgb[3:0]`` carry scan outputs and are not compared
================  =====================================================================  ============

The findings are those of the design review (Dibber-CFP design review). The
assertions in the macro wrappers (MEN and BIST_MEN quiet round each BIST_EN
edge, no read and write in one cycle of a frame-store macro) are checked in
every run. Every run also checks how the transmit outputs are launched. The
simulation has no delays, so ``tx_valid``, ``tx_sol``, ``tx_sof`` and
``tx_rgb`` may change only in the time step of a rising edge of ``tx_clk``.
Only ``rst_n``, which is asynchronous, may clear them between edges, and a
soft reset gets no such exception.

2.1 Peak window
---------------

The power check takes its activity from the workload run between two
figures that the run prints. The window opens at the rising edge of
``tx_clk`` that launches pixel (0, 0) of the second frame and closes at the
rising edge of ``rx_clk`` that captures that frame's last sample. The second
frame follows the first back to back at link rate with persistence on, and
is blended with it, so every unit from the receive link to the transmit link
works on it throughout. The run fails unless that frame arrives as 12,288
gapless samples and ``tx_valid`` stays high across the window. The window
is listed below.

===================  ============  ==========================================
Figure               Value         Event
===================  ============  ==========================================
``peak_start_ns``    436,245 ns    first pixel of frame 2 leaves
``peak_end_ns``      556,245 ns    last sample of frame 2 is captured
===================  ============  ==========================================

The window spans 120 us, or 12,000 link cycles.

3 Results
=========

The figures below come from ``signoff run signoff/cfp_chip.toml --only
design,bench``, ``--only coverage`` and ``--only mutants`` at 3 taps.

===============================  =========================  ===================
Item                             Result                     Bar
===============================  =========================  ===================
Bench runs                       11 of 11 pass              all
Bench time, all runs             24.9 s of processor time   40 s
Throughput (workload)            100.00 MS/s                at least 100.00
Line coverage                    99.4% (934 of 940)         90%
Branch coverage                  98.8% (326 of 330)         90%
Mutants, all modules             28 of 30 caught            26
Mutants, control logic           16 of 20 caught            14
Four-state reset run (Icarus)    pass                       no unknown output
===============================  =========================  ===================

The bench time is the processor time of the 11 runs added up. The wall
time of a sign-off run follows the load of the machine: 43 to 76 s in four
runs that shared it with a layout run, on 3 to 6 parallel jobs. The full
color-map load at the start of each case takes about 0.3 ms of simulated
time, a large part of the total. Coverage and mutants were measured again
with the two new runs at 47d668f: both pass, with the same survivors as
listed below.

4 Open points
=============

4.1 Surviving mutants
---------------------

The mutants below survive. No stimulus at the pins that the interface
document allows can show them, for the reasons given.

==========================  ==============================  ==================================================
Place                       Change                          Reason
==========================  ==============================  ==================================================
power average, clamp of     clamp condition stuck at 0      The mean with two fraction bits is at most 16,380
the mean                                                    at 3 taps (every tap at 4,095). The rounding of
                                                            R[N] lifts it to 16,381 at most, at N = 23, so no
                                                            input reaches the clamp at 16,383.
frame-store macro 4,        clock inverted                  Every macro input is launched on the rising edge
``A_CLK``                                                   of ``core_clk`` and the read register samples a
                                                            step later, so the macro sees the same inputs on
                                                            the falling edge. Only ``rst_n`` between the two
                                                            edges moves a write, and the frame after a reset
                                                            has no history. It shows only as a half-cycle
                                                            path in timing.
color-map BIST stage        write enable also high on       The macro writes the expected pattern on a read
                            reads (``~read_op`` stuck       and returns it. A fault-free macro already holds
                            at 1)                           that pattern at every read, so contents and
                                                            results are unchanged. Only a faulty macro shows
                                                            it, and the testbench cannot make one.
line-buffer BIST stage      read enable stuck at 1          Port B also reads in the write cycles. Those reads
                                                            are never compared, the next read replaces them
                                                            before its compare, and the last element reads
                                                            only, so the outputs after BIST are the same.
kernel sums, kill hold      hold also updated on steps      Pixels i of a malformed frame with i + W + 2 at or
                            that form no pixel              above the offending index are formed while the
                                                            kill is up, so the hold is set for that frame
                                                            before the first step on which the change acts.
                                                            After the flush, the first step whose centre lies
                                                            in another frame forms a pixel, so both clear the
                                                            hold on the same step.
register bank,              loaded in each cycle without    The held SPI write then takes effect within 1
TISSUE_THRESHOLD            a request while the held        core cycle of edge 23 instead of 2 to 3, with the
                            address is 0x08                 same value. Both lie within the 8 core cycles and
                                                            the free choice of frame that the interface
                                                            document allows (Dibber-CFP interface, sections
                                                            5.2 and 7.2).
==========================  ==============================  ==================================================

4.2 Other gaps
--------------

- A BIST failure cannot be shown at chip level, because the testbench cannot
  reach a macro to inject a fault. The unit testbench of the BIST controller
  forces faults and sees each fail bit (``tb/unit/cfp_mbist_tb.sv``).
- The exact cycle in which a W1C clear meets a new event cannot be seen at
  the pins. The sweep checks only that the bit never falls back to 0.
- The uncovered lines are the BIST mismatch branches (no fault at chip level)
  and the power-average clamp of section 4.1.
- A second draw (``--seed 2``) catches 25 of 30 and 19 of 20. Two of its
  survivors are carry bits of the split CORDIC adders (stages 3 and 4). They
  move x or y by one unit, which changes the angle only when a later rotation
  decision is that close, and the random cases do not reach such a vector.
- The flush_tail run holds each due pixel to the end of the flush, 994 ns
  after the offending sample at W = 16. The design sends the last one after
  425 to 435 ns when the sent part ends early in line 0, so a start delay up
  to about 55 link cycles longer would still pass. The interface document
  gives no tighter bound for a single line.
- Of the flush_tail cases, only those whose sent part lies in line 0 leave
  a line start alone in the output FIFO after a pause. In the cases of lines
  1 and 2 the last line follows a sent pixel, so they do not depend on the
  16-cycle start.
- The edge check of the transmit outputs holds only without delays. With
  cell delays it would need the window of 0 to 6 ns after the edge that the
  interface document allows.
- The soft reset reaches the core datapath two core cycles after the link
  domain. The pins show only the link domain's entry.
- The gate-level runs of the bench (sign-off's ``gatesim``, 22 of 22 items)
  passed on the synthesized netlist and on the final netlist of flow run 46,
  a layout that missed the ECO's closure targets. No gate-level run has yet
  read a closed layout of the current RTL, and none runs with cell delays.

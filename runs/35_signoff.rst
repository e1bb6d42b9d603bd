===================================================================
Run 35: make signoff with a last scan-shift session in the ECO
===================================================================

1 Run
=====

Run 35 is ``make signoff`` in the clone of runs 32 to 34, 8 threads pinned
to 8 cores. Synthesis through the routing stage are run 32's (commit
13f59af); their stamps matched, so they did not run again.

The ECO stage has five sessions from this run on. They ran as follows:

- shift and func: run 34's results (commit a022b48). Their code did not
  change for those two modes; the later commits change the second session's
  transmit tap, the new scan session and the comments.
- second at 09ecab7 and third at 1f3d382, by hand (1f3d382 changes only
  the scan session). The second session now balances the link clock's
  transmit tap on the latest register of each end and stops 0.08 ns short
  of balance at slow: 7 delay buffers (8 in run 34).
- scan (new), by hand on the third session's result, three times:

  - first pass at ac24a32, with a setup margin of 0.05 ns for the delay
    cells ahead of scan data pins. An own timing session on its extraction
    read setup in operation -0.015 ns (``rx_velocity[1]`` into an atan2
    register's scan data pin, four cells), so the pass was not signed off;
  - second pass at 05331cf, with that margin at 0.17 ns. Its ``make
    signoff`` was stopped after the first checks: ``parasitics`` failed on
    four of the new nets, which had the names of their delay cells, so that
    the SPEF's pins of the cells read as pins of the nets (STA-1652). The
    own timing sessions on both passes read those nets without parasitics
    too;
  - third pass at 78f6b25, with the cells and their nets named apart; this
    is run 35's database.

The stage stamps were brought to each commit before the session that it
changed wrote its result, so that ``make signoff`` did not run the ECO
again. The finish stage, the sign-off command, the hand-off and the own
checks ran inside ``make signoff`` at 78f6b25, whose pending list (from
b330dbb) was brought to the figures of the scan session's second pass
before the sign-off command started.

2 Flow
======

.. code-block:: text

   ECO, second:  link clock: latest receive register 0.094 ns (slow) after the latest
                   transmit register before the eighth buffer, under half a buffer
                   (0.049 ns) plus 0.08 ns
                 link clock: delay buffers added ahead of the transmit tap: 7
                 after the repair, on unchanged nets: setup +0.07, hold +0.05
                 antenna nets 5, then 1, then 0 after its two diode passes
                 after its route, extracted: setup -0.04, hold +0.05
   ECO, third:   core clock before levelling: 2.639 to 3.304 ns at slow, 4217 sinks
                 2 delay buffers bypassed, 10 leaves lifted, 0 spare clusters moved
                 core clock after levelling: 2.639 to 3.173 ns
                 after the repair, on unchanged nets: setup +0.15, hold +0.06
                 antenna nets after the detailed route: 2, none after the diode pass
                 after the ECO, extracted: setup +0.07, hold +0.04
   ECO, scan:    third pass; before the repair, extracted (shift): hold -0.62
                 receive inputs to 4184 core registers bounded to 10.200 ns from the
                   tester's delay (9.700 - 4.500 + 5.000)
                 10 hold buffers; RSZ-0064 (hold not met within margin)
                 delay cells ahead of scan data pins: 5 (rx_velocity[1] 2 cells,
                   rx_velocity[2] 2 cells, rx_velocity[3] 1 cell, rx_velocity[0] none)
                 antenna nets after the detailed route: 0
                 [INFO DRT-0199]   Number of violations = 0.
                 after the ECO, extracted (shift, operation's bound on the receive
                   inputs included): setup +0.11, hold -0.05

Before the sign-off command ran, both modes were read on the ECO's result
with the ECO's extracted parasitics and the mean-arrival procedure that the
sign-off command gives SDC files, in a timing session of the project's own
(estimate):

.. code-block:: text

   shift, slow: hold +0.14 ns (no endpoint short), port registers 0.554 ns from the mean
   shift, fast: hold -0.054 ns (write_macro[2] scan data pin from rx_velocity[2]),
                -0.009 ns (storage_word[19] scan data pin from rx_velocity[3])
   func, slow:  setup +0.07 ns, hold +0.19 ns, link port registers 0.063 ns from the mean

The first pass of the scan session read, in the same way but with the four
misnamed nets unextracted: shift hold met at slow, one endpoint at fast
(-0.053 ns), and setup in operation -0.015 ns.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 26 passed; open: routing, slack;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed
     fail hold/shift/fast_1p32V_m40C: -0.053915 ns (at least 0), rx_velocity[2] to
       u_core/u_persist/write_macro[2]$_DFF_P_/SCD; 2 of 9892 endpoints miss,
       by 0.06314 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  parasitics   3 of 3 items passed

No check failed: every miss lies under a row of ``signoff/pending``. What
stays open is hold in scan shift at the fast corner on two endpoints (C3)
and the top_layer 'tool:' row, retried in this run and unchanged. Port skew
in shift passes (0.554 ns at slow, 0.6 allowed), and hold in shift passes
at slow and typical. drc ran with no marker (1,068 markers where bond pads
meet their I/O cells inside the black-boxed pad cells not counted by the
command); LVS passed.

===================================  ===========================  ===========================
Figure                               Run 34                       Run 35
===================================  ===========================  ===========================
Setup, func, slow                    +0.059 ns                    +0.069 ns
Setup, func, typical / fast          +1.38 / +1.65 ns             +1.37 / +1.65 ns
Hold, func, slow / typical / fast    +0.16 / +0.08 / +0.02 ns     +0.19 / +0.12 / +0.053 ns
Hold, shift, slow / typical / fast   -0.51 / -0.46 / -0.42 ns     +0.14 / +0.0002 / -0.054 ns
Shift hold endpoints, slow / fast    7 / 13                       0 / 2
Port skew, shift, slow               0.615 ns                     0.554 ns (pass)
SPI clock arrival, func, slow        4.60 ns                      4.60 ns
Clock-pin slew, typical              95 ps                        94 ps
Slew / cap / fanout, slow (pins)     0 / 0 / 0                    0 / 0 / 0
Antenna nets                         0                            0
Routing check                        top_layer only               top_layer only
DRC markers                          0                            0
LVS / parasitics                     pass / pass                  pass / pass
Static IR drop, VDD / VSS            0.22% / 0.95%                0.22% / 0.93%
Power, typical, workload             80.5 mW                      80.4 mW
===================================  ===========================  ===========================

The worst paths at slow and fast are in ``35_worst_paths.txt``. The worst
setup path in operation at slow is the same persistence pipeline path as
in run 34 (+0.069 ns); the worst hold path in operation at fast is a
persistence path (+0.053 ns). ``spi_mosi`` into the SPI address register
keeps +0.96 ns of setup at slow.

The pending list was then narrowed to the fast corner for hold in shift
(73de590), and ``signoff run --only slack,clocks`` on the same database
with it gave the same open item and passed clocks.

4 Own checks and hand-off
=========================

The clock-tree check passed: insertion 3.179, 2.135 and 1.537 ns and skew
0.540, 0.426 and 0.343 ns at slow, typical and fast, over 4,206 sinks (3.5
and 0.6 ns allowed), against 3.233 and 0.594 ns at slow in run 34.

These passed too:

- the floorplan check;
- decap (80.9%);
- spares (2.58%, farthest flop 123.9 um);
- TM2.bR spacing;
- signal layers;
- minimum area (no polygon under the kit's minimum on Metal1 to Metal5);
- the scan shift flush (2,052 scan output bits over 4 chains);
- BIST on the final netlist (every macro passed);
- the four-state reset run.

``make handoff`` wrote and read back 18 views (manifest commit 78f6b25; its
tree shows ``runs/signoff.csv`` as changed, which the sign-off command's
``--record`` writes before the hand-off). ``make signoff`` ended with
status 0.

Run 35's database and views are release 1.4, the hand-off. It meets setup
and hold in operation at every corner, port skew in both modes, and hold
in shift at slow and typical; it has no slew, load or fanout pin over, no
antenna net, no DRC marker and is LVS clean, and its core clock meets the
insertion and skew targets at every corner. Open: hold in scan shift at
fast (-0.054 ns on two endpoints, C3) and the top_layer 'tool:' row.

5 Cause of what is left
=======================

The paths that still miss hold in shift run from the scan inputs
``rx_velocity[2]`` and ``rx_velocity[3]`` to the scan data pins of the first
registers of chains 2 and 3 (-0.054 and -0.009 ns at fast). In operation the
same paths are crossings from ``rx_clk`` to ``core_clk``, bounded to 9.7 ns
from the pin with the receive inputs' 4.5 ns delay, and sign-off times them
in both modes: the scan data pin's checks do not depend on the scan enable.
Read on ``write_macro[2]``'s path (own timing session on the ECO's
extraction): shift hold at fast needs the data 1.37 ns after the pin, and
the bound at slow allows 4.87 ns. The input pad takes 0.05 ns rising at fast
and 1.32 ns falling at slow, which leaves 1.32 ns needed at fast against
3.55 ns allowed at slow for the rest of the path, a ratio of 2.7. A delay
cell costs that much at slow for what it gives at fast (0.64 against
0.24 ns for ``sg13g2_dlygate4sd3_1``), and the path's ``sg13g2_buf_8`` on a
0.25 pF wire costs more (0.24 against 0.07 ns). The path now has the bound
met by 0.15 ns and hold short by 0.054 ns at fast. The resizer stopped on it
(RSZ-0064), and the scan session's own delay cells stopped at their setup
margin (two ``sg13g2_buf_2``).

Three ways remain, none tried here: an exception in operation for the scan
data pins (the scan enable is held low there), with its written reason,
which changes the constraints of every stage; scan inputs that enter each
chain at a register of the link domain, so that the path is not a crossing
in operation (a new scan stitch); or a clock for the chains' first registers
that comes earlier in shift than the core tree's leaves.

6 Not checked
=============

- The scan shift flush ran on the final netlist in ``make signoff``.
- The first pass of the scan session was judged by own timing sessions only.
- The SPI registers' later clock in operation (from run 34) was judged only
  by the sign-off command's checks; no bench ran on the final netlist with
  cell delays.

======================================================
Run 36: make signoff from an empty build folder
======================================================

1 Run
=====

Run 36 is ``make signoff`` in a fresh clone with an empty build folder, 8
threads pinned to 8 cores. It started at 14:11 at commit 359285a and ran
every stage; cd84ac4, which changes only ``signoff/pending`` (read by the
sign-off command alone, in no stage's stamp), was brought into the clone
while routing ran, before the sign-off command started. Every stage ran
from its stamp, with nothing brought forward by hand:

.. code-block:: text

   synth: inputs changed               14:11 to 14:13
   2_1_floorplan ... 3_3_detail_place  14:13 to 14:17
   4_cts                               14:17 to 14:19
   5_route                             14:19 to 14:57
   5_2_eco (five sessions)             14:57 to 16:51
     shift 14:58, func 15:36, second 16:14, third 16:37, scan 16:51
   6_finish                            16:51 to 17:09
   sign-off command, hand-off, own checks   from 17:09 (section 3)

2 Against the runs before it
============================

Each stage's result equals the one that the earlier runs wrote, byte for
byte: ``5_route.odb`` equals run 32's, ``5_2_eco_shift.odb`` and
``5_2_eco_func.odb`` run 34's, ``5_2_eco_second.odb`` and
``5_2_eco_third.odb`` run 35's, and ``5_eco.odb`` run 37's, whose scan
session ran on 4 threads. The flow is repeatable at a fixed thread count,
and its ECO result did not depend on the thread count here. The scan
session's log reads as run 37's:

.. code-block:: text

   shift: receive inputs to 4180 core registers bounded to 10.200 ns from the
     tester's delay (9.700 - 4.500 + 5.000), 4 registers left out (func_scan.sdc)
   [INFO RSZ-0032] Inserted 11 hold buffers.
   shift: delay cells ahead of scan data pins: 0
   [INFO DRT-0199]   Number of violations = 0.
   antenna nets after the detailed route: 0
   after the ECO, extracted (shift): setup +2.27, hold +0.03

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   OPEN  routing      5 of 6 items passed
     fail top_layer: 71 nets above Metal5: core_clk on TopMetal2 at 368.000 105.000 um, ...

No check failed, and the only open item is the top_layer 'tool:' row. The
88 figures of the sign-off report equal run 37's but for the RTL
simulation's run time (18.6 s against 15.3 s), and the worst paths equal
``37_worst_paths.txt`` line for line. So the figures of run 37's section 3
are run 36's too: setup in operation +0.073 ns at slow; hold in operation
+0.19 / +0.12 / +0.053 ns and in shift +0.19 / +0.12 / +0.035 ns at slow,
typical and fast; port skew in shift 0.554 ns at slow; no slew, load or
fanout pin over; no DRC marker (1,068 markers where bond pads meet their
I/O cells inside the black-boxed pad cells not counted by the command); no
antenna net; LVS clean; static IR drop 0.22% (VDD) and 0.93% (VSS); power
80.4 mW at typical on the workload.

Every own check passed: the floorplan check, the clock tree (insertion
3.178 / 2.135 / 1.535 ns and skew 0.540 / 0.426 / 0.341 ns at slow,
typical and fast), decap (80.9%), spares (2.58%), TM2.bR spacing, signal
layers, minimum area, the scan shift flush (2,052 scan output bits over 4
chains), BIST on the final netlist, the scan enable check and the
four-state reset run. ``make handoff`` wrote and read back 19 views
(manifest commit cd84ac4; its tree shows ``runs/signoff.csv`` as changed,
which ``--record`` writes, with the same figures as the committed file).
``make signoff`` ended at 18:20 with status 0.

``runs/routed.png``, ``ir_vdd.png`` and ``ir_vss.png`` now show run 36.
Run 36's database and views are release 1.5, the hand-off.

4 Not checked
=============

- The SPI registers' later clock in operation (from run 34) was judged only
  by the sign-off command's checks; no bench ran on the final netlist with
  cell delays.

=============================================
Run 22: release 1.0, make signoff
=============================================

1 Run
=====

Run 22 is the release run: ``make signoff`` from a clean checkout with an
empty build folder, on 8 threads pinned to 7 cores. Its stages ran at
commit 05d61bc; before the sign-off command started, the checkout was moved
to commit ba90d6c, which changes only ``signoff/pending`` (the rows were
brought to run 20's figures). The make started at 23:57:54 and ended after
9,690 s (2 h 42 min) with a non-zero status, because the sign-off verdict is
open and the clock-tree check failed.

Against run 20 it adds the self-test capture registers in the interface
bands (938 registers and 14 clock gates in all), the levelled core clock
tree (gates at their registers, quadrants, gates and spare leaves levelled
with delay buffers), the incremental global routes with congestion
allowed, the global-route antenna margin of 50, and Metal4 closed over the
macros for the detailed router. Run 21, at commit 190a657, had the
levelled tree and the antenna margin but neither the capture registers in
the bands nor the Metal4 obstruction; it was stopped in detailed routing to
give its cores to this run.

2 Flow
======

.. code-block:: text

   macro interface: 938 registers and 14 clock gates placed
   quadrant 2: median 2.833 ns, 3 delay buffers to 3.200 ns
   clock gates levelled: 38
   leaf nets levelled: 10
   global route overflow: 423
   setup slack with scan_en low: -0.098 ns
   [INFO DRT-0199]   Number of violations = 159.      (iteration 8)
   [INFO ANT-0002] Found 23 net violations.
   [INFO DRT-0199]   Number of violations = 298.      (second route, iteration 8)
   [INFO ANT-0002] Found 1 net violations.

The detailed router still leaves shorts where nets cross the edges of the
frame-store rows, now against the Metal4 obstruction and the macros'
supply columns at the top edge of the lowest row and the lower edge of the
middle row. The diode pass after routing took all decap and fill out and
nearly doubled the count again; the local version of that pass, tried on
this run's database afterwards (run 23), ends at 139.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 21 passed; open: routing, antenna, drc, lvs,
     slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open item lies under a row of ``signoff/pending``. The table below
compares the release with run 20.

=============================  =====================================  =====================================
Figure                         Run 20                                 Run 22
=============================  =====================================  =====================================
Setup, func, slow              -0.66 ns (23 endpoints)                -1.56 ns (25, persistence index_s11
                                                                      to power_diff_s12)
Hold, func, slow / fast        -0.44 / -0.50 ns (2 / 182)             -0.53 / -0.43 ns (2 / 4, column
                                                                      number into a line-buffer SCD pin)
Hold, shift, slow              -2.54 ns (84 endpoints)                -2.72 ns (72, spi_mosi)
Port skew, shift, slow         2.49 ns                                2.32 ns
Clock-pin slew, typical        528 ps (22 pins)                       379 ps (40 pins)
Slew / cap / fanout, slow      117 / 59 / 17 pins                     93 / 52 / 14 pins
Static IR drop, VDD / VSS      0.29% / 1.13%                          0.27% / 0.82%
Antenna nets                   0                                      1 (ratio 272 on Metal4, self-test)
Router violations              471                                    298
Shorts (routing check)         93                                     46
Routing markers                Short 211, spacing 24, NS_Metal 1      Short 139, spacing 7 (Metal2)
DRC markers                    9 (M1.e 2, M4.b 3, M4.e 2, M5.b 1,     1 (M1.e at the middle row's lower
                               M2Fil.h 1)                             edge, 1,302.6, 1,683.1 um)
LVS                            1 short                                1 short
Power, typical, workload       79.4 mW                                79.8 mW
=============================  =====================================  =====================================

The worst setup path is 10.5 ns of logic from the persistence read index
through the frame-store word select to the power difference; its launch
and capture clocks differ by 0.28 ns, so the loss is the path, which
measured -0.10 ns with global-route parasitics. Setup, hold and shift
summaries at slow and fast are in ``22_worst_paths.txt``. The static drop
maps are ``ir_vdd.png`` and ``ir_vss.png`` (flow/ir_map.py): the worst VSS
drop, 9.8 mV, lies in the first rows of the channel under the top
frame-store row at its west end, and the worst VDD drop, 3.3 mV, at a
clock buffer in the north-east.

4 Own checks and hand-off
=========================

The clock-tree check failed at every corner: insertion 3.99, 2.75 and 2.02
ns and skew 1.37, 1.04 and 0.81 ns at slow, typical and fast. Both ends at
slow are spare flops (latest ``spare_31``, earliest ``spare_134``), whose
clusters hang on leaf nets up to 491 um away; run 20 measured 4.30 and 1.84
ns. The floorplan check (938 interface registers in their bands), decap
(81.0%), spares (2.58%, farthest flop 124.7 um), TM2.bR spacing, signal
layers, minimum area, the scan shift flush (2,052 bits over 4 chains), BIST
on the final netlist and the four-state reset run passed. ``make handoff``
wrote and read back 18 views; its manifest names commit ba90d6c with
``runs/signoff.csv`` changed by the run's own record.

5 Not checked
=============

The ECO stage is not part of this run. The shift-mode gap of the link
domain is unchanged by design of the link tree.

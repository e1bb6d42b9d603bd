=============================================
Run 20: make signoff with the interface bands
=============================================

1 Changes
=========

Run 20 is ``make signoff`` from a clean checkout of commit c2d253b, with an
empty build folder, on 8 threads. Against run 18 it adds the interface
registers along the macros' pin edges (468 registers, 6 read-clock gates),
the test_mode buffer tree and the spare cells' supply connection before
their dont_touch mark. The make took 8,773 s (2 h 26 min) and ended in
failure, because the sign-off verdict was FAIL and the clock-tree check
failed.

2 Flow
======

.. code-block:: text

   macro interface: 468 registers and 6 clock gates placed
   global route overflow: 485
   setup slack with scan_en low: -0.520 ns
   [INFO DRT-0199]   Number of violations = 247.      (iteration 8)
   [INFO ANT-0002] Found 28 net violations.
   [INFO GRT-0015] Inserted 45 diodes.
   [INFO DRT-0199]   Number of violations = 471.      (second route, iteration 8)
   [INFO ANT-0002] Found 0 net violations.

Of the 247 violations before the diode pass, 221 were shorts on Metal4 and
Metal5 in the top 27 um of the lowest frame-store row and the lowest 12 um
of the middle row, between signal wires that the router ran in the 3.3 um
gaps of the macros' Metal4 supply columns and those columns. The global
router already counts Metal4 over the macros as closed; its overflow of 485
lies on Metal4 at the top edge of the lowest row. The diode pass took every
decap and fill cell out, and the second route, starting its first passes
again over the whole die, ended with 224 more violations.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 19 passed; failed: grid, routing, antenna, ir;
     open: drc, lvs, slack, clocks, electrical

Grid, IR and antenna failed only because their pending rows were stale:
every spare-cell supply pin is on its net, the static drop is 0.29% on VDD
and 1.13% on VSS (13.5 mV at the west end of the channel under the top
frame-store row), and no net is over the antenna ratio. Routing also failed
on one Metal2 marker (NS_Metal) that no row covered. The rows were brought
to this run's figures afterwards (commit ba90d6c).

=============================  =====================================  =====================================
Figure                         Run 18                                 Run 20
=============================  =====================================  =====================================
Setup, func, slow              -1.35 ns (14 endpoints)                -0.66 ns (23, scan data pins of SPI)
Hold, func, fast               -0.28 ns (12 endpoints)                -0.50 ns (182, sample to line buffer)
Hold, shift, slow              -2.22 ns                               -2.54 ns
Port skew, shift, slow         2.26 ns                                2.49 ns
Clock-pin slew, typical        561 ps (32 pins)                       528 ps (22 pins)
Slew / cap / fanout, slow      120 / 40 / 14 pins                     117 / 59 / 17 pins
Test_mode pad pin slew         2.69 ns                                within limit
Spare supply pins off net      2,592                                  0
Static IR drop, VDD / VSS      not computed                           0.29% / 1.13%
Antenna nets                   2                                      0
Router violations              287                                    471
Shorts (routing check)         63                                     93
DRC markers                    M1.e 2, M5.b 1, M2Fil.h 1              M1.e 2, M4.b 3, M4.e 2, M5.b 1,
                                                                      M2Fil.h 1
LVS                            1 short                                1 short
Power, typical, workload       78.9 mW                                79.4 mW
=============================  =====================================  =====================================

4 Own checks
============

The floorplan check found all 468 interface registers in their bands. The
clock-tree check failed: insertion 4.30 ns and skew 1.84 ns at slow (3.14
and 1.50 ns at typical, 2.40 and 1.24 ns at fast), with the latest register
a read register of the middle frame-store row and the earliest a
line-buffer register. Decap, spares, TM2.bR spacing, signal layers, minimum
area, the scan shift flush (2,052 bits over 4 chains), BIST on the final
netlist and the four-state reset run passed.

5 Not checked
=============

The hand-off target of this commit copied the views without reading them
back; the read-back came in a later commit. No ECO ran.

=============================================
Run 17: taller frame-store channels, routing
=============================================

1 Changes
=========

Run 17 rebuilt the layout from synthesis at commit 9220b56 with these changes
over run 16:

- Frame-store row channels of 150 um in place of 100 um
  (``flow/macros.tcl``).
- Supply-pad link cuts left out beside the grid's own TopVia2 vias
  (``flow/pdn.tcl``; 108 cuts left out).
- Spare cells connected to the supplies when created, and the spare flops
  moved to the nearest ungated leaf net with room under 8 sinks
  (``flow/cts.tcl``).
- Hold repaired with global-route parasitics, and an antenna repair after
  detailed routing (``flow/route.tcl``).

2 The channel trial
===================

Before the run, the global router (CUGR, with the routing stage's layers and
adjustments) routed the placed database of run 16's floorplan and of the
same floorplan with 150 um channels, each placed from the same netlist:

.. code-block:: text

   100 um channels:  Total wire overflow:   684     Bottleneck: (3, 48, 238)
   150 um channels:  Total wire overflow:   167

Counted from the route guides, the overflow of the 100 um case stood on
Metal4 and Metal5 at die x 1,080 to 1,296 um, y 1,584 to 1,728 um, where the
gap between the frame-store columns meets the channel under the middle row,
the place of run 16's shorts. With 150 um channels that spot fell from 134
to 54 units of estimated Metal4 overflow and Metal5 from 51 to 6.

3 Figures up to detailed route
==============================

Figures are read at the slow corner in the stages' two-corner sessions and
are estimates.

.. code-block:: text

   spare flops: 144 clusters on leaf nets, farthest leaf buffer 441.4 um away
   Total wire overflow:   338                    (after the clock trees)
   worst slack max -1.88                         (global route, before repair)
   [INFO RSZ-0046] Found 701 endpoints with hold violations.
        0 |  ... |  -1.045 | -137.555 | ...g_macro[2].u_sram/u_macro/A_DIN[41]
    final |  ... |  -0.273 |   -0.532 | ...g_lane[0].u_lane/s2_valid$_DFF_PN0_/SCD
   setup slack with scan_en low: -0.312 ns
   [INFO DRT-0199]   Number of violations = 17653.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 202.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 146.     (iteration 8)
   [INFO ANT-0002] Found 30 net violations.
   [ERROR DPL-0036] Detailed placement failed.

=============================  ============  ============  ============
Figure                         Placement     Clock tree    Global route
=============================  ============  ============  ============
Setup WNS (all)                n/a           -1.76 ns      -0.31 ns
Hold WNS                       n/a           -0.03 ns      -0.27 ns
Overflow                       n/a           n/a           338
Design area                    2.47 mm2      2.58 mm2      n/a
=============================  ============  ============  ============

The global-route overflow after the trees fell from run 16's 1,615 to 338,
and the detailed router from 506 violations to 146 after eight iterations:
140 shorts and 6 spacing markers, most at die y 1,500 to 1,530 um, on
Metal4 just inside the top edge of the lowest frame-store row, where read
registers of macro 0 placed in the channel above the row reach its pins on
the lower edge across the macro.

4 Failure and fix
=================

The antenna repair after detailed routing placed 52 diodes and could not
legalize them, since decap and fill filled the rows (``DPL-0036``), and the
stage ended without saving the routed database. The route stage now saves
the routed database before the repair, takes decap and fill out for one
repair pass, puts them back and routes again (commit 7c28a49); run 18
repeats the stage from the same clock-tree database.

=============================================
Run 16: placement, clock trees and routing
=============================================

1 Changes
=========

Run 16 is the first to reach detailed routing. It rebuilt the layout from
the floorplan with these changes over run 15:

- The strip between the line-buffer macros and the core's south edge holds
  no cells. In run 15 phasor-lane cells stood there and drove loads in the
  band above the macros; at global route one such net went round the macros
  with 0.23 pF and 2.6 ns.
- The link clock has its own tree (``flow/cts_link.tcl``): a trunk of five
  stages from the receive pad to the transmit registers, which also drives
  the forwarded ``tx_clk``, and a matched delay at the receive end.
- The routing stage sizes and buffers again with the global route's
  parasitics, since nets that go round the macro rows are far longer than
  placement estimated.

2 Figures up to global route
============================

Figures are read at the slow corner in the stages' two-corner sessions and
are estimates. The transmit outputs are left out from the clock tree on,
and setup at global route is read with scan_en held low.

.. code-block:: text

   link slow: receive 4.044 ns, gated 3.991 ns, transmit 3.881 ns
   link fast: receive 2.081 ns, gated 2.067 ns, transmit 2.165 ns
   Total wire overflow:   1615
   worst slack max -2.41          (global route, before repair)
   [INFO RSZ-0038] Inserted 452 buffers in 366 nets.
   [INFO RSZ-0051] Resized 105 instances: 105 up, 0 up match, 0 down, 0 VT
   worst slack max -0.26          (after repair and antenna diodes)
   worst slack min -1.23

=============================  ============  ============  ============
Figure                         Placement     Clock tree    Global route
=============================  ============  ============  ============
Setup WNS core_clk             +0.181 ns     +0.05 ns      -0.26 ns
Setup WNS (all, scan_en low)   -0.483 ns     n/a           -0.26 ns
TNS                            -1.45 ns      n/a           -1.98 ns
Hold WNS                       -0.250 ns     +0.05 ns      -1.23 ns
Overflow                       n/a           n/a           1,615
Design area                    2.47 mm2      2.59 mm2      n/a
=============================  ============  ============  ============

Before the repair at global route, the worst paths were the frame-store read
select into the persistence datapath (-2.41 ns, two cells of size 1 driving
0.24 and 0.32 pF) and the receive inputs (-1.71 ns). The receive data pads
line the west side beside the frame-store stack, so their nets run down the
ring outside the core to the capture registers, and with the link tree's
later receive clock they also carry hold delay cells.

3 Detailed route
================

The first detailed route stood at about 500 violations from its eighth
iteration on, with iterations of up to 18 minutes, and was stopped in its
eleventh. It was run again from the saved global-route database with the
stage's detailed-routing commands and a cap of eight iterations
(``ROUTE_END_ITERATION``), which gave the same counts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17844.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3088.
   [INFO DRT-0199]   Number of violations = 2509.
   [INFO DRT-0199]   Number of violations = 669.
   ...
   [INFO DRT-0199]   Number of violations = 506.      (iteration 8)
   [INFO ANT-0002] Found 23 net violations.
   Design area 2614531 um^2 57% utilization.

Of the 506 violations left, 479 lie over the frame-store macros: 324 Metal4
shorts against the macros' own supply columns, 127 Metal5 shorts against the
Metal5 supply stripes over them, and Metal4 spacing. They belong to 110
nets, 54 of them in ``u_frame_store`` and 12 in the line buffer, and are the
nets that the global route left across the macros. 27 lie elsewhere in the
core. The routed database therefore has shorts, and its GDS fails DRC and
LVS on them.

4 Open
======

The nets across the macros need a route through the gap or round the stack
before the layout can be clean. Candidates for the next run are steering
buffers at the gap's mouths for the nets whose pins line up across the
macro rows, routing blockages over the macros on Metal4 and Metal5 for
signal nets in the global router's view, and a pad order that puts no
receive pads beside the stack.

5 Sign-off run
==============

``make signoff`` ran the finish stage (extraction, GDS, seal ring, the kit's
metal fill and the own Activ and GatPoly fill) and then the sign-off command
in both modes at the slow, typical and fast corners. The checks ended as
below; the figures of each miss stand in ``signoff/pending``.

=========================================================================  ==========
Checks                                                                     Result
=========================================================================  ==========
lock, design, bench, coverage, mutants, gatesim                            pass
size, equiv, rtl, structure, crossings                                     pass
placement, macros, parasitics, corners, power                              pass
constrained, sdc, exceptions                                               pass
clocks (link port registers in func pass; spare-flop slew, shift skew)     fail
slack, electrical, antenna                                                 fail
grid (spare-cell supplies), ir (not computed for the same reason)          fail
routing (shorts over the frame-store macros, minimum area, pad links)      fail
lvs (4 shorts)                                                             fail
=========================================================================  ==========

The DRC check failed on 520 TV2.b markers at the supply-pad links, 38
spacing markers on Metal2, Metal4, Metal5 and Via4 at the routing shorts,
and 30 fill-density windows of 800 um on Metal2 to Metal5 (MxFil.h). The
command's verdict was SIGNOFF FAIL with 20 checks passed; the figures are
in ``signoff.csv`` (power 80.2 mW, 40,931 synthesized cells). The own scripts gave:
decap 80.9% of the free sites, spares 2.57% with every flop within
123.1 um, no TM2.bR marker, the scan shift and the netlist BIST passing, the
four-state reset run passing, and the clock check failing (4.28 ns and
2.17 ns at the slow corner).

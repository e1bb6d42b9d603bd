=============================================
Run 18: routing, finish and the sign-off run
=============================================

1 Changes
=========

Run 18 repeated the route stage of run 17 from the same clock-tree database,
with the antenna repair after detailed routing reworked (commit 7c28a49):
the routed database is saved first, decap and fill come out for one repair
pass and go back, and the router repairs round the diodes. The finish stage
and ``make signoff`` then ran at commit e40734d with the route stage's
result, so the layout below is that of commits 9220b56 (placement and trees)
and 7c28a49 (routing).

2 Detailed route
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 146.     (iteration 8)
   [INFO ANT-0002] Found 30 net violations.
   [INFO GRT-0015] Inserted 52 diodes.
   [INFO DRT-0199]   Number of violations = 2131.    (second route, iteration 0)
   [INFO DRT-0199]   Number of violations = 287.     (second route, iteration 8)
   [INFO ANT-0002] Found 2 net violations.
   Design area 2618862 um^2 57% utilization.

The second route after the diodes started again from its first passes and
ended at 287 violations (274 shorts, 13 spacing), against 146 before it:
the antenna repair cost 141 violations for 28 nets. They lie where run 17's
did, on Metal4 at die y 1,500 to 1,700 um above the lowest frame-store row.

3 Finish
========

.. code-block:: text

   second fill Metal2: 52530 ...    (placements of the 1 um fill cell)
   density Activ     39.49 %
   density GatPoly   20.18 %
   density Metal1    44.77 %
   density Metal2    39.43 %
   density Metal3    46.77 %
   density Metal4    47.81 %
   density Metal5    44.25 %

The densities are over the whole die; the sign-off deck judges 800 um
windows.

4 ECO trials
============

The ECO stage (``flow/eco.tcl``) was part of ``make signoff`` for two tries
on this routed database, and stopped both times in its functional session:

.. code-block:: text

   [ERROR GRT-0076] Net eco_clock_split_16_1 does not have route guides.
   [ERROR GRT-0076] Net rx_velocity_p2c\[1\] does not have route guides.

The first came from a clock split that put a buffer over a macro for the
clock pins of one SRAM; the second from CUGR, which routes only the nets
that have no wires, and gave a net from a receive pad to a new hold buffer
no guide. With FastRoute the resizer then stopped on a net whose global
route it could not build (RSZ-0074). The finish stage was put back on the
routed database, and ``make signoff`` ran on it.

A third trial, outside ``make``, ran the functional session with placement
parasitics and FastRoute on the shift session's database (4 threads, about
40 minutes):

.. code-block:: text

   clock nets split: 15
   [INFO RSZ-0038] Inserted 135 buffers in 128 nets.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   nets that lose their wires: 380
   [INFO DRT-0199]   Number of violations = 4819.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 139.     (iteration 8)
   [INFO ANT-0002] Found 18 net violations.
   after the ECO, extracted:
   worst slack max -1.35
   worst slack min -0.13

It kept the other nets' wires, halved the router's violations and split the
clock nets over the fanout limit, but added 16 antenna nets and left setup
where it was. ``make eco`` runs this version; it is not part of
``make signoff``.

5 Sign-off run
==============

``make signoff`` at commit e40734d ran the finish stage (extraction, GDS,
seal ring, the kit's metal fill, the own Activ and GatPoly fill and the own
second metal fill) and then the sign-off command in both modes at the slow,
typical and fast corners. Its verdict:

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 20 passed; open: grid, routing,
   antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record
   figures: ... power_mw=78.912 period_ns=9.708 setup_slack_ns=-1.3544
   hold_slack_ns=-2.2163 ...

=========================================================================  ==========
Checks                                                                     Result
=========================================================================  ==========
lock, design, size, structure, crossings, placement, bench, parasitics     pass
corners, coverage, equiv, rtl, mutants, gatesim, power, macros, goals      pass
constrained, exceptions, sdc                                               pass
slack (setup -1.35 ns; hold -0.28 ns func, -2.22 ns shift)                 open
clocks (slew 561 ps at typical; shift port skew 2.26 ns)                   open
electrical (120 slew, 40 capacitance, 14 fanout pins, slow corner)         open
antenna (2 nets)                                                           open
grid, ir (2,592 spare-cell supply pins on no net)                          open
routing (63 shorts, 135 short and 10 spacing markers, 19,196 min-area      open
markers of the router's checker, 71 ports on TopMetal2)
drc (2 M1.e, 1 M5.b, 1 M2Fil.h window; no TV2.b)                           open
lvs (1 short)                                                              open
=========================================================================  ==========

All open checks stood on rows of the pending list, whose reasons still
named run 16; the rows now give run 18's figures. Against run 16, DRC lost
all 520 TV2.b markers and 29 of 30 fill-density windows, LVS went from 4
shorts to 1, and antenna nets from 23 to 2.

The own scripts that ``make signoff`` runs gave:

.. code-block:: text

   slow     func.sdc                        4206      5.263   3.010            none
   FAIL: clock tree misses a target
   decap share         80.9 %  (at least 60 %)
   spare share       2.56 %  (at least 2 %)
   farthest flop    124.0 um  (u_core/u_persist/lines_left\[2\]$_DFF_P_), 0 beyond 200 um
   TM2.bR markers              0  (space 5 um over runs of more than 50 um)
   above Metal5      0
   Metal2  polygons under 0.144 um2: 0
   PASS: 2052 scan output bits over 4 chains
   PASS: every macro passed BIST
   FOUR-STATE PASS

The clock check's latest sinks are read registers of frame-store macro 0 on
their gated read clock (5.26 ns at the slow corner), placed in the channel
above their row, and its earliest is a spare flop (2.25 ns).

6 Next run
==========

- Connect the spare cells' supplies before marking them dont_touch (commit
  5630fc3, in the tree stage; not in this run). The tree stage at that
  commit, run outside ``make`` on run 18's placed database, left no supply
  pin on no net (100,131 on their nets), where the earlier order stops at
  its new guard with 2,592.
- The lowest row's read registers: 74 of its 256 stood in the channel above
  the row. A trial on run 18's placed database moved them below their row
  and legalized them: global-route overflow (CUGR, before the trees) fell
  from 167 to 122 and the estimated WNS stayed at -0.48 ns, but 622 nets
  still had Metal4 guides over the lowest row outside the gap (623 before),
  so the move alone does not clear the Metal4 crossings where the shorts
  lie. The Metal4 supply columns at the macros' top edge and the router's
  use of Metal4 over the macros need a look of their own.
- Take the ECO into ``make signoff`` once it keeps the antenna count, and
  repair the test_mode pad pin and the clock roots' fanout there or in the
  tree stage.

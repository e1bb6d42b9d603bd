=============================================
Run 26: make signoff with the ECO stage
=============================================

1 Run
=====

Run 26 is ``make`` in a clean clone with an empty build folder, 8 threads
pinned to 8 cores. It started at commit abf49da, whose synthesis,
floorplan and placement stages it kept; the tree stage ran at commit
2af8c2a (H-tree wires off the macros, 7a72342). The routing stage stopped
five times on its way through the global antenna repair, each stop
fixed by the commit named below, and then ran through at commit 36a87f8,
with the ECO stage and the finish stage after it:

=========  ==============================================================  =========================
Commit     Routing stage                                                   Fix
=========  ==============================================================  =========================
2af8c2a    stopped after the global antenna repair: EST-0005, no global    a9ece80: setup gate read
           routes to estimate from                                         before the repair
a9ece80    stopped at the start of detailed routing: DRT-0352, guides      023f393: second CUGR
           marked congested                                                route
023f393    a second CUGR route in the same session read 11,051 units of    0f9388e
           overflow against 368; stopped by hand
0f9388e    grt::set_allow_congestion before the repair: 16,968 guides      0c5d298: nets with
           still marked; the stage's own check stopped it                  marked guides routed again
0c5d298    ODB-0370 at the first reconnection, a dont_touch spare cell     3e87931
3e87931    global route passed; the diode pass after detailed routing      36a87f8: the same pass
           marked 20 nets' guides and the second route stopped (DRT-0352)  after the diode pass
36a87f8    completed
=========  ==============================================================  =========================

The sign-off command then ran on the final database with ``--only slack,
clocks,electrical,antenna``, the pending list was brought to those
figures (commit 89b4448, which changes only ``signoff/pending``), and
``make signoff`` ran at 89b4448: every stage was up to date, so it ran the
sign-off command, the hand-off views and the project's own checks.

2 Flow
======

.. code-block:: text

   west branch at 1155.5 1552.6 um
   tap 0 fed through a corner buffer at 1155.5 899.6 um
   tap 2 fed through a corner buffer at 1155.5 2036.6 um
   quadrant 2: median 2.894 ns, 2 delay buffers to 3.176 ns
   global route overflow: 368
   setup slack with scan_en low: -0.442 ns
   nets with guides marked congested: 1159
   [INFO DRT-0199]   Number of violations = 251.      (iteration 8)
   antenna nets after the detailed route: 20
   [INFO DRT-0199]   Number of violations = 484.      (second route, iteration 8)
   ECO, shift:  [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO, func:   clock nets split: 17
                lockup latch scan_lockup_3_1 moved 699 um to its load
                before the repair, extracted parasitics: setup -0.75, hold -0.08
                after the repair, on unchanged nets:     setup +0.12, hold +0.05
                nets shorted inside a macro, routed again: 40
                [INFO DRT-0199]   Number of violations = 0.      (iteration 3)
                antenna nets after the detailed route: 24
                [INFO DRT-0199]   Number of violations = 0.      (second route)
                [INFO ANT-0002] Found 4 net violations.
                after the ECO, extracted: setup -0.34, hold -0.13

The routing stage's diode pass again nearly doubled the router's
violations (251 to 484). The ECO routed 388 nets again: those its repair
changed and the 40 that the routing stage had left shorted inside a macro,
with Metal5 over the macros closed while it routed globally. Both of its
detailed routes ended with no violation.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 20 passed; failed: routing, lvs, parasitics;
     open: antenna, drc, slack, clocks, electrical; not applicable: lock, frozen,
     rebuilt, levels, faults, record

The three failed checks have one cause. The ECO's detailed route left 17
clock nets open, all with the tree's non-default rule: core and link clock
trunk, branch, corner, tap, gate-feed and delay nets. One example is
``link_clock_root``. In the routing stage's database it has a Metal4
segment from (480.96, 609.84) to (480.96, 735.42) um. In the ECO's
database only the vias at both ends are left. ``parasitics`` (partial RC
networks), ``routing`` (opens) and ``lvs`` (17 opens) found these nets,
and no pending row covered them. The ECO session had
not marked these nets as changed: their wires were kept, and its detailed
route rewrote them. The via stubs left behind are also the 27 minimum-area
markers (M3.d, M4.d, M5.d) of the kit's deck and of
``flow/checks/min_area.py``. The rows of ``signoff/pending`` were written from
the partial run before these were seen. They now list the opens, the
Metal2 spacing markers and the DRC markers with run 26's figures (section 5).

===================================  =====================================  =====================================
Figure                               Run 22                                 Run 26
===================================  =====================================  =====================================
Setup, func, slow                    -1.56 ns (25 endpoints, persistence)   -0.34 ns (7, receive inputs)
Hold, func, slow / typical / fast    -0.53 / -0.49 / -0.43 ns               -0.13 / -0.08 / -0.05 ns
Hold, shift, slow / typical / fast   -2.72 / -1.82 / -1.30 ns               -1.96 / -1.29 / -0.92 ns
Port skew, func / shift (slow)       pass / 2.32 ns                         pass / 1.74 ns
Clock-pin slew, typical              379 ps (40 pins)                       290 ps (24 pins)
Slew / cap / fanout, slow            93 / 52 / 14 pins                      51 / 24 / 0 pins
Antenna nets                         1                                      4 (up to 277 on Metal3)
Router violations (flow)             298                                    0 after the ECO
Shorts (routing check)               46                                     0
Opens (routing check)                0                                      17
Routing markers                      Short 139, spacing 7 (Metal2)          spacing 7 (Metal2)
DRC markers                          1 (M1.e)                               30 (M1.e 3; M3.d 1, M4.d 9, M5.d 17
                                                                            at the via stubs)
LVS                                  1 short                                17 opens, no short
Parasitics                           pass                                   17 nets partial
Static IR drop, VDD / VSS            0.27% / 0.82%                          0.21% / 0.84%
Power, typical, workload             79.8 mW                                80.0 mW
===================================  =====================================  =====================================

The worst paths at slow and fast are in ``26_worst_paths.txt``. The worst
setup path runs from the receive pad ``rx_bmode[5]`` to its capture
register. The persistence paths through the frame-store word select now
pass. Hold in operation misses on a self-test capture register's scan
data pin. The static drop maps are ``ir_vdd.png`` (worst 2.55 mV, at a
decap cell in the north-east) and ``ir_vss.png`` (worst 10.09 mV, at the
west end of the channel under the top frame-store row), drawn by
``flow/ir_map.py`` from this run.

4 Own checks and hand-off
=========================

The clock-tree check failed at slow and typical. Insertion passes at every
corner: 3.17, 2.05 and 1.43 ns. Skew is 1.13, 0.76 and 0.55 ns at slow,
typical and fast. Both ends at slow and typical are spare flops (latest
``spare_32``, earliest ``spare_90``). The minimum-area check failed on the
27 via stubs. These passed:
- the floorplan check;
- decap (81.0%);
- spares (2.59%, farthest flop 123.9 um);
- TM2.bR spacing;
- signal layers;
- the scan shift flush (2,052 bits over 4 chains);
- BIST on the final netlist;
- the four-state reset run.

``make handoff`` wrote and read back 18 views. Its manifest names commit
89b4448, dirty only by the run's own ``runs/signoff.csv``. These views are
not a release, because of the opens.

5 Not checked
=============

The pending list was brought to the partial run's figures before the full
run. The rows that run 26 showed to be missing were added after it, and no
sign-off run has read the list in that form. The ECO's second-round
trial (run 27, eco7) was stopped before its detailed route ended.
